// Ouzel-BDP beam count test

module beams_tb #(
    parameter int BEAMS = 12
);

    localparam int ROWS = BEAMS + 8;
    localparam int WINDOWS = BEAMS + 2;
    localparam int BANKS = (ROWS + 3) / 4;
    localparam int LAG = 16;
    localparam int L0 = 17;
    localparam real PERIOD_NS = 11.764;

    logic clk;
    logic axil_clk;
    logic rst_n;
    logic axil_rst_n;

    logic [4*ROWS-1:0]  s_axis_tdata;
    logic               s_axis_tvalid;
    logic               s_axis_tready;
    logic               s_axis_tuser;
    logic               s_axis_tlast;
    logic [8*BEAMS-1:0] beam_data;
    logic               beam_valid;
    logic               beam_line_start;

    logic [11:0]        s_axil_awaddr;
    logic               s_axil_awvalid;
    logic               s_axil_awready;
    logic [31:0]        s_axil_wdata;
    logic [3:0]         s_axil_wstrb;
    logic               s_axil_wvalid;
    logic               s_axil_wready;
    logic [1:0]         s_axil_bresp;
    logic               s_axil_bvalid;
    logic               s_axil_bready;
    logic [11:0]        s_axil_araddr;
    logic               s_axil_arvalid;
    logic               s_axil_arready;
    logic [31:0]        s_axil_rdata;
    logic [1:0]         s_axil_rresp;
    logic               s_axil_rvalid;
    logic               s_axil_rready;
    logic [7:0]         scan_out;

    ouzel_bdp #(
        .BEAMS (BEAMS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .axil_clk        (axil_clk),
        .axil_rst_n      (axil_rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .beam_data       (beam_data),
        .beam_valid      (beam_valid),
        .beam_line_start (beam_line_start),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    bdp_axil_master axil (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready)
    );

    logic                       core_known;
    logic                       expect_valid;
    logic                       expect_line_start;
    logic [BEAMS-1:0]           expect_free;
    logic [BEAMS-1:0][3:0]      expect_count;
    logic [BEAMS-1:0][7:0][7:0] expect_choice;
    logic                       expect_idle_allowed;
    logic                       expect_ready;
    logic                       expect_ready_free;
    logic                       axil_known;
    logic                       axil_idle_required;
    logic                       axil_free;
    logic [1:0]                 expect_bresp;
    logic [1:0]                 expect_rresp;
    logic [31:0]                expect_rdata;
    logic [31:0]                expect_rmask;
    logic                       expect_rrange;
    logic [31:0]                expect_rlow;
    logic [31:0]                expect_rhigh;

    bdp_model #(
        .BEAMS (BEAMS)
    ) model (
        .clk                 (clk),
        .rst_n               (rst_n),
        .axil_clk            (axil_clk),
        .axil_rst_n          (axil_rst_n),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .s_axis_tuser        (s_axis_tuser),
        .s_axis_tlast        (s_axis_tlast),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .core_known          (core_known),
        .expect_valid        (expect_valid),
        .expect_line_start   (expect_line_start),
        .expect_free         (expect_free),
        .expect_count        (expect_count),
        .expect_choice       (expect_choice),
        .expect_idle_allowed (expect_idle_allowed),
        .expect_ready        (expect_ready),
        .expect_ready_free   (expect_ready_free),
        .axil_known          (axil_known),
        .axil_idle_required  (axil_idle_required),
        .axil_free           (axil_free),
        .expect_bresp        (expect_bresp),
        .expect_rresp        (expect_rresp),
        .expect_rdata        (expect_rdata),
        .expect_rmask        (expect_rmask),
        .expect_rrange       (expect_rrange),
        .expect_rlow         (expect_rlow),
        .expect_rhigh        (expect_rhigh)
    );

    bdp_scoreboard #(
        .BEAMS (BEAMS)
    ) scoreboard (
        .clk                 (clk),
        .rst_n               (rst_n),
        .axil_rst_n          (axil_rst_n),
        .axil_clk            (axil_clk),
        .beam_data           (beam_data),
        .beam_valid          (beam_valid),
        .beam_line_start     (beam_line_start),
        .s_axis_tready       (s_axis_tready),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .core_known          (core_known),
        .expect_valid        (expect_valid),
        .expect_line_start   (expect_line_start),
        .expect_free         (expect_free),
        .expect_count        (expect_count),
        .expect_choice       (expect_choice),
        .expect_idle_allowed (expect_idle_allowed),
        .expect_ready        (expect_ready),
        .expect_ready_free   (expect_ready_free),
        .axil_known          (axil_known),
        .axil_idle_required  (axil_idle_required),
        .axil_free           (axil_free),
        .expect_bresp        (expect_bresp),
        .expect_rresp        (expect_rresp),
        .expect_rdata        (expect_rdata),
        .expect_rmask        (expect_rmask),
        .expect_rrange       (expect_rrange),
        .expect_rlow         (expect_rlow),
        .expect_rhigh        (expect_rhigh)
    );

    int unsigned random_state;
    int errors;
    longint columns_sent;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int pick(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    // Check the write announcement cycle
    // The constraints give the write VALIDs two clk cycles into the bow
    // table's announcement, so the announcement must never fill a clk cycle
    // that ends without an axil_clk edge. It is sampled 0.5 ns before the
    // edge, where axil_clk high means that it falls at that edge.
    always @(negedge clk) begin
        #(PERIOD_NS / 2.0 - 0.5);
        if (axil_clk && dut.u_regs.write_due_cycle) begin
            errors++;
            $display("%.0f ns: MISMATCH write_due_cycle high in a clk cycle that ends without an axil_clk edge",
                     $realtime);
        end
    end

    task automatic write_register(logic [11:0] address, logic [31:0] data);
        logic [1:0] response;
        bit done;
        axil.write(address, data, 4'hf, response, done);
        if (!done || response != 2'b00) begin
            errors++;
            $display("MISMATCH write to %h", address);
        end
    endtask

    // Send a line, with inputs 1 ns after the edge and tvalid high in about
    // percent of the cycles
    task automatic send_line(int length, int exposed, int percent = 100);
        bit accepted;
        for (int position = 0; position < length; position++) begin
            while (pick(0, 99) >= percent) begin
                s_axis_tvalid = 0;
                @(posedge clk);
                #1;
            end
            for (int r = 0; r < ROWS; r++)
                s_axis_tdata[4*r +: 4] = position < exposed ? 4'(next_random()) : 4'h0;
            s_axis_tuser = position == 0;
            s_axis_tlast = position == length - 1;
            s_axis_tvalid = 1;
            do begin
                @(posedge clk);
                accepted = s_axis_tready;
                #1;
            end while (!accepted);
        end
        s_axis_tvalid = 0;
        columns_sent += length;
    endtask

    initial begin
        clk = 0;
        axil_clk = 0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1;
            axil_clk = !axil_clk;
            #(PERIOD_NS / 2.0);
            clk = 0;
        end
    end

    // Pulse both resets with the stream idle
    task automatic reset_both();
        repeat (L0 + 8) @(posedge clk);
        #1;
        rst_n = 0;
        axil_rst_n = 0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1;
        axil_rst_n = 1;
        repeat (8) @(posedge clk);
        #1;
    endtask

    function automatic logic [31:0] window_word(int delay, int offset);
        return {8'h0, 8'(offset), 6'h0, 10'(delay)};
    endfunction

    function automatic logic [31:0] beam_word(int k, int gain, int level);
        return {5'h0, 9'(level), 10'(gain), 8'(k)};
    endfunction

    // Read STATUS clear and take the reference model's verdict on the configuration
    task automatic check_configuration(string name);
        logic [31:0] value;
        logic [1:0] response;
        bit done;
        repeat (L0 + 8) @(posedge clk);
        #1;
        axil.read(12'h004, value, response, done);
        if (!done || value[2:0] != 0) begin
            errors++;
            $display("MISMATCH STATUS %b after %s", value[2:0], name);
        end
        if (!model.within_limits) begin
            errors++;
            $display("MISMATCH %s breaks the full-rate limits in the reference model", name);
        end
        $display("beams %0d: %s, bank load %0d, %0d scoreboard mismatches so far",
                 BEAMS, name, model.bank_load, scoreboard.errors);
    endtask

    // Show the first mismatches of every configuration
    task automatic begin_configuration(string name);
        $display("beams %0d: %s", BEAMS, name);
        scoreboard.reported = 0;
    endtask

    // Put the windows of one residue modulo 7 on the row pair below the rest,
    // at 20 beams. Residue r puts nine or ten streams on bank r + 2 (mod 7).
    task automatic spare_offsets(int residue);
        for (int w = 0; w < WINDOWS; w++)
            write_register(12'h100 + 12'(4 * w), window_word(0, (w % 7 == residue) ? -4 : 7));
        for (int b = 0; b < BEAMS; b++)
            write_register(12'h200 + 12'(4 * b), beam_word(0, 256, 0));
        for (int g = 0; g < 16; g++)
            write_register(12'h300 + 12'(4 * g), 32'h0);
        write_register(12'h000, 32'h0000_0031);
        model.clear_figures();
        for (int line = 0; line < 2; line++)
            send_line(600, 560, 60);
        check_configuration($sformatf("offsets -4 and +7 at residue %0d, random tvalid", residue));
    endtask

    // Load a two-valued bow table under staggered delays, at 20 beams
    task automatic spare_bow();
        string bits;
        int delays [22];
        logic [31:0] word;
        bits = "1001110010110011001110110100111101110101111111000100011010000110";
        delays = '{256, 368, 24, 464, 48, 128, 304, 288, 440, 400, 120, 320, 104, 256, 176, 288, 224, 184,
                   376, 136, 296, 8};
        for (int w = 0; w < WINDOWS; w++)
            write_register(12'h100 + 12'(4 * w), window_word(delays[w], 8));
        for (int b = 0; b < BEAMS; b++)
            write_register(12'h200 + 12'(4 * b), beam_word(0, 256, 0));
        for (int g = 0; g < 16; g++) begin
            for (int j = 0; j < 4; j++)
                word[8*j +: 8] = bits[4 * g + j] == "1" ? 8'd32 : 8'd0;
            write_register(12'h300 + 12'(4 * g), word);
        end
        write_register(12'h000, 32'h0000_0031);
        model.clear_figures();
        for (int line = 0; line < 2; line++)
            send_line(1024, 544);
        check_configuration("bow entries 0 and 32 under staggered delays, full rate");
    endtask

    // Load a random configuration within the full-rate limits
    // The offsets span offset_span and the bow entries bow_span, together at
    // most 32, so every window's combined shift at every column lies within
    // one row of every other, and within -96 to 95 so that both rows stay in
    // the buffer. Most configurations straddle a row boundary, where the
    // windows split between two row pairs. In a third of them the windows one
    // bank count apart sit below the boundary and the rest above it, which
    // piles rows of both pairs on the same banks.
    task automatic random_configuration(int index);
        int spread;
        int lowest;
        int offset_span;
        int bow_span;
        int offset_base;
        int bow_base;
        int offset_style;
        bit bow_two;
        int phase;
        int most_delay;
        int delay_style;
        int delays [WINDOWS];
        int offsets [WINDOWS];
        int length;
        int exposed;
        int field;
        logic [31:0] word;

        // Choose the shifts
        offset_style = pick(0, 2);
        spread = pick(0, 1) ? 32 : pick(1, 32);
        if (offset_style == 2 || pick(0, 1))
            lowest = 32 * pick(-2, 2) - pick(1, spread);
        else
            lowest = pick(-96, 95 - spread);
        offset_span = offset_style == 2 ? spread : pick(0, spread);
        bow_span = spread - offset_span;
        offset_base = pick(lowest + bow_span - 127 > -128 ? lowest + bow_span - 127 : -128,
                           lowest + 128 < 127 - offset_span ? lowest + 128 : 127 - offset_span);
        bow_base = lowest - offset_base;
        bow_two = pick(0, 1);
        phase = pick(0, BANKS - 1);
        for (int w = 0; w < WINDOWS; w++) begin
            case (offset_style)
                0: offsets[w] = offset_base + offset_span * pick(0, 1);
                1: offsets[w] = offset_base + pick(0, offset_span);
                default: offsets[w] = offset_base + (w % BANKS == phase ? 0 : offset_span);
            endcase
        end

        // Choose delays up to the largest in use
        case (pick(0, 4))
            0: most_delay = 0;
            1: most_delay = pick(1, 64);
            2: most_delay = pick(65, 400);
            3: most_delay = pick(401, 976);
            default: most_delay = 976;
        endcase
        delay_style = pick(0, 2);
        for (int w = 0; w < WINDOWS; w++) begin
            delays[w] = pick(0, most_delay);
            if (delay_style == 1)
                delays[w] = delays[w] & ~7;
            if (delay_style == 2)
                delays[w] = most_delay - pick(0, most_delay < 16 ? most_delay : 16);
        end
        delays[pick(0, WINDOWS - 1)] = most_delay;

        // Write the registers
        for (int w = 0; w < WINDOWS; w++)
            write_register(12'h100 + 12'(4 * w), window_word(delays[w], offsets[w]));
        for (int b = 0; b < BEAMS; b++)
            write_register(12'h200 + 12'(4 * b), beam_word(pick(8, 40), pick(224, 288), pick(-8, 8)));
        for (int g = 0; g < 16; g++) begin
            for (int j = 0; j < 4; j++)
                word[8*j +: 8] = 8'(bow_base + (bow_two ? bow_span * pick(0, 1) : pick(0, bow_span)));
            write_register(12'h300 + 12'(4 * g), word);
        end
        field = pick(0, 3) == 0 ? pick(0, 15) : pick(3, 5);
        write_register(12'h000, {24'h0, 4'(field), 4'h1});
        model.clear_figures();

        // Send lines at full rate, then with random tvalid
        exposed = 8 * pick(8, 60);
        length = (exposed + most_delay + 16 + 7) / 8 * 8;
        begin_configuration($sformatf("random configuration %0d, shifts %0d to %0d (offsets %0d+%0d style %0d, bow %0d+%0d), delays to %0d, bow_shift %0d, lines of %0d",
                            index, lowest, lowest + spread, offset_base, offset_span, offset_style, bow_base, bow_span,
                            most_delay, field, length));
        for (int line = 0; line < 2; line++)
            send_line(length, exposed);
        for (int line = 0; line < 2; line++)
            send_line(length, exposed, 60);
        check_configuration($sformatf("random configuration %0d", index));
    endtask

    initial begin
        logic [31:0] value;
        logic [1:0] response;
        bit done;
        int configurations;
        int seed;
        random_state = 32'h2545_f491 + BEAMS;
        errors = 0;
        columns_sent = 0;
        if (!$value$plusargs("configurations=%d", configurations))
            configurations = 4;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rst_n = 0;
        axil_rst_n = 0;
        s_axis_tdata = '0;
        s_axis_tvalid = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1;
        axil_rst_n = 1;
        repeat (8) @(posedge clk);
        #1;

        $display("beams %0d: register map", BEAMS);
        axil.read(12'h00c, value, response, done);
        if (value != BEAMS) begin
            errors++;
            $display("MISMATCH BEAMS register %0d", value);
        end
        axil.read(12'h100 + 12'(4 * WINDOWS), value, response, done);
        axil.read(12'h200 + 12'(4 * BEAMS), value, response, done);

        $display("beams %0d: staggered delays, mixed offsets, coefficients", BEAMS);
        for (int w = 0; w < WINDOWS; w++)
            write_register(12'h100 + 12'(4 * w), {8'h0, 8'((w * 7) % 20 - 10), 6'h0, 10'(5 * w + w % 3)});
        for (int b = 0; b < BEAMS; b++)
            write_register(12'h200 + 12'(4 * b), {5'h0, 9'(b - 4), 10'(230 + 3 * b), 8'(10 + 9 * b)});
        for (int g = 0; g < 16; g++)
            write_register(12'h300 + 12'(4 * g), {8'(g % 5), 8'(-(g % 3)), 8'(g % 4), 8'(-(g % 6))});
        write_register(12'h000, 32'h0000_0041);

        for (int line = 0; line < 3; line++)
            send_line(384, 384 - 5 * (WINDOWS - 1) - 2 - LAG);
        repeat (60) @(posedge clk);

        axil.read(12'h004, value, response, done);
        if (value[2:0] != 0) begin
            errors++;
            $display("MISMATCH STATUS %b", value[2:0]);
        end

        // Run the spare-read configurations at 20 beams, each after both resets
        if (BEAMS == 20) begin
            begin_configuration("offsets -4 and +7 at residue 2, lines of 600, random tvalid");
            reset_both();
            spare_offsets(2);
            begin_configuration("two-valued bow table, staggered delays, full rate");
            reset_both();
            spare_bow();
        end

        // Run random configurations, each after a core reset
        random_state = random_state ^ (32'(seed) * 32'h6c07_8965);
        for (int index = 0; index < configurations; index++) begin
            repeat (L0 + 8) @(posedge clk);
            #1;
            rst_n = 0;
            repeat (4) @(posedge clk);
            #1;
            rst_n = 1;
            repeat (8) @(posedge clk);
            #1;
            random_configuration(index);
        end

        // Run the other residues at 20 beams, which move the spare pick's ties
        // to other pairs of banks. They follow the random configurations so
        // that those keep their draw.
        if (BEAMS == 20) begin
            for (int residue = 0; residue < 7; residue++) begin
                if (residue != 2) begin
                    begin_configuration($sformatf("offsets -4 and +7 at residue %0d, lines of 600, random tvalid", residue));
                    reset_both();
                    spare_offsets(residue);
                end
            end
        end

        $display("beams %0d: %0d cycles, %0d valid, %0d nonzero beam values, %0d unchecked, bank load %0d",
                 BEAMS, scoreboard.beam_cycles, scoreboard.valid_cycles, scoreboard.lit_beams,
                 scoreboard.free_beams, model.bank_load);
        if (model.overscan_errors != 0) begin
            errors++;
            $display("MISMATCH %0d lines without enough blank columns", model.overscan_errors);
        end
        if (errors == 0 && scoreboard.errors == 0 && axil.timeouts == 0 && scoreboard.valid_cycles == columns_sent)
            $display("BEAMS %0d PASS", BEAMS);
        else
            $display("BEAMS %0d FAIL", BEAMS);
        $finish;
    end

endmodule
