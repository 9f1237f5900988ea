// Ouzel-BDP register reset test

module register_reset_tb #(
    parameter int BEAMS = 16
);

    localparam int ROWS = BEAMS + 8;
    localparam int WINDOWS = BEAMS + 2;
    localparam int L0 = 17;
    localparam int LAG = 16;
    localparam real PERIOD_NS = 11.764;
    localparam int LINE = 48;
    localparam int EXPOSED = 32;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] WINDOW_3 = 12'h10c;
    localparam logic [11:0] BEAM_0 = 12'h200;
    localparam logic [11:0] BOW_0 = 12'h300;
    localparam logic [11:0] BOW_15 = 12'h33c;

    // Name the orders of the write VALIDs and the points where the master drops them
    localparam int TOGETHER = 0;
    localparam int ADDRESS_FIRST = 1;
    localparam int DATA_FIRST = 2;

    localparam int EARLY = 0;
    localparam int MIDDLE = 1;
    localparam int LATE = 2;
    localparam int HELD = 3;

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

    int unsigned random_state;
    int errors;
    string episode_name;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Count every mismatch, and show the first few of each episode
    int episode_errors;

    task automatic fail(string text);
        errors++;
        episode_errors++;
        if (episode_errors <= 4)
            $display("%.0f ns: MISMATCH %s", $realtime, text);
    endtask

    task automatic begin_episode(string name);
        episode_name = name;
        episode_errors = 0;
    endtask

    task automatic end_episode();
        repeat (2 * LINE + L0) @(posedge clk);
        #1;
        if (episode_errors == 0)
            $display("register_reset: %s: pass", episode_name);
        else
            $display("register_reset: %s: FAIL, %0d mismatches", episode_name, episode_errors);
    endtask

    // Send short lines at full rate
    // Every line holds 32 exposed and 16 blank columns, so with the default
    // registers every beam shows 16 times the gray level of its own row. A
    // requested gap flips the parity of the line starts against axil_clk.
    int  presented;
    bit  gap_request;
    bit  stream_on;
    int  lines_sent;

    initial begin
        bit accepted;
        s_axis_tdata = '0;
        s_axis_tvalid = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        presented = -1;
        gap_request = 0;
        lines_sent = 0;
        wait (stream_on);
        @(posedge clk);
        #1;
        forever begin
            if (gap_request) begin
                s_axis_tvalid = 0;
                presented = -1;
                gap_request = 0;
                @(posedge clk);
                #1;
            end
            for (int position = 0; position < LINE; position++) begin
                for (int r = 0; r < ROWS; r++)
                    s_axis_tdata[4*r +: 4] = position < EXPOSED ? 4'(next_random()) : 4'h0;
                s_axis_tuser = position == 0;
                s_axis_tlast = position == LINE - 1;
                s_axis_tvalid = 1;
                presented = position;
                do begin
                    @(posedge clk);
                    accepted = s_axis_tready;
                    #1;
                end while (!accepted);
            end
            lines_sent++;
        end
    end

    // Sample the ports just before each clk edge
    // Inputs change 1 ns after an edge or at chosen points up to 1 ns before
    // one, so a sample 0.5 ns before the edge sees what the edge takes.
    longint            edge_number;
    bit                checking;
    bit                started;
    longint            column;
    logic [4*ROWS-1:0] history [1024];
    longint            shown_at [$];
    longint            shown_column [$];
    bit                shown_first [$];
    int                register_low;
    bit                write_waiting;
    bit                read_waiting;
    bit                seen_awready;
    bit                seen_bvalid;
    logic [1:0]        seen_bresp;
    bit                seen_arready;
    bit                seen_rvalid;
    logic [31:0]       seen_rdata;
    logic [1:0]        seen_rresp;
    longint            beam_checks;
    longint            beam_cycles;
    int                handshakes;

    always @(negedge clk) begin
        #(PERIOD_NS / 2.0 - 0.5);
        edge_number++;
        if (checking) begin
            check_write_due();
            check_beams();
            if (!s_axis_tready)
                fail("s_axis_tready low with the core out of reset and enable at its default");
        end
        if (!axil_clk)
            check_slave();
    end

    // Check the write announcement cycle
    // The constraints give the write VALIDs two clk cycles into the bow
    // table's announcement, so the announcement must never fill a clk cycle
    // that ends without an axil_clk edge. axil_clk high here means that it
    // falls at the coming edge.
    task automatic check_write_due();
        if (axil_clk && dut.u_regs.write_due_cycle)
            fail("write_due_cycle high in a clk cycle that ends without an axil_clk edge");
    endtask

    // Check the beam bus against the default registers
    task automatic check_beams();
        logic [7:0] expected;
        logic [3:0] gray;
        bit due;
        due = shown_at.size() > 0 && shown_at[0] == edge_number;
        if (due) begin
            beam_checks++;
            if (!beam_valid || beam_line_start != shown_first[0])
                fail($sformatf("beam_valid %0b beam_line_start %0b, expected 1 %0b", beam_valid, beam_line_start,
                               shown_first[0]));
            for (int b = 0; b < BEAMS; b++) begin
                if (shown_column[0] - LAG < 0)
                    gray = 0;
                else
                    gray = history[(shown_column[0] - LAG) % 1024][4*(b+4) +: 4];
                expected = 8'(16 * gray);
                if (beam_data[8*b +: 8] != expected)
                    fail($sformatf("beam_data[%0d] = %0d, expected %0d", b, beam_data[8*b +: 8], expected));
            end
            void'(shown_at.pop_front());
            void'(shown_column.pop_front());
            void'(shown_first.pop_front());
        end else if (beam_valid || beam_line_start || beam_data != '0) begin
            fail("beam bus not idle in a cycle without a column");
        end
        beam_cycles++;

        // Record the column taken at the coming edge, shown 17 edges later
        if (s_axis_tvalid && s_axis_tready) begin
            if (s_axis_tuser)
                started = 1;
            if (started) begin
                history[column % 1024] = s_axis_tdata;
                shown_at.push_back(edge_number + L0 + 1);
                shown_column.push_back(column);
                shown_first.push_back(s_axis_tuser);
                column++;
            end
        end
    endtask

    // Check the slave before an axil edge. It gives no response without a
    // handshake, and is idle once the register reset is surely asserted,
    // which drops every response.
    task automatic check_slave();
        register_low = axil_rst_n ? 0 : register_low + 1;
        if (register_low >= 4) begin
            if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
                fail("AXI4-Lite slave not idle in register reset");
            write_waiting = 0;
            read_waiting = 0;
        end
        if (s_axil_bvalid && !write_waiting)
            fail("BVALID without a write handshake");
        if (s_axil_rvalid && !read_waiting)
            fail("RVALID without a read handshake");
        if (s_axil_awready != s_axil_wready)
            fail("AWREADY and WREADY differ");

        // Track the handshakes and responses at the coming edge
        if (s_axil_bvalid && s_axil_bready)
            write_waiting = 0;
        if (s_axil_rvalid && s_axil_rready)
            read_waiting = 0;
        if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
            write_waiting = 1;
            handshakes++;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            read_waiting = 1;
            handshakes++;
        end
        seen_awready = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
        seen_bvalid = s_axil_bvalid && s_axil_bready;
        seen_bresp = s_axil_bresp;
        seen_arready = s_axil_arready && s_axil_arvalid;
        seen_rvalid = s_axil_rvalid && s_axil_rready;
        seen_rdata = s_axil_rdata;
        seen_rresp = s_axil_rresp;
    endtask

    // Move to 1 ns after the next axil edge, whose port values are then in seen_*
    task automatic axil_step();
        @(posedge axil_clk);
        #1;
    endtask

    // Run normal transfers, each channel on its own signals
    task automatic write_register(logic [11:0] address, logic [31:0] data);
        int waited;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_bready = 1;
        waited = 0;
        do begin
            axil_step();
            waited++;
        end while (!seen_awready && waited < 16);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        if (!seen_awready) begin
            fail($sformatf("no write handshake for %h", address));
            s_axil_bready = 0;
            return;
        end
        waited = 0;
        do begin
            axil_step();
            waited++;
        end while (!seen_bvalid && waited < 16);
        s_axil_bready = 0;
        if (!seen_bvalid)
            fail($sformatf("no write response for %h", address));
        else if (seen_bresp != 2'b00)
            fail($sformatf("BRESP %0d for %h", seen_bresp, address));
    endtask

    task automatic read_register(logic [11:0] address, logic [31:0] expected);
        int waited;
        s_axil_araddr = address;
        s_axil_arvalid = 1;
        s_axil_rready = 1;
        waited = 0;
        do begin
            axil_step();
            waited++;
        end while (!seen_arready && waited < 16);
        s_axil_arvalid = 0;
        if (!seen_arready) begin
            fail($sformatf("no read handshake for %h", address));
            s_axil_rready = 0;
            return;
        end
        waited = 0;
        do begin
            axil_step();
            waited++;
        end while (!seen_rvalid && waited < 16);
        s_axil_rready = 0;
        if (!seen_rvalid)
            fail($sformatf("no read response for %h", address));
        else if (seen_rresp != 2'b00 || seen_rdata != expected)
            fail($sformatf("read of %h gave %h RRESP %0d, expected %h", address, seen_rdata, seen_rresp, expected));
    endtask

    function automatic logic [31:0] default_value(logic [11:0] address);
        if (address == CONTROL)
            return 32'h0000_0031;
        if (address[11:8] == 4'h2)
            return 32'h0001_0000;
        return 32'h0;
    endfunction

    // Wait for the axil edge A0 that puts a line start k clk edges after the
    // withdrawn handshake edge, at first edges later than A0 of 4 (VALIDs
    // together) or 6 (one after the other)
    task automatic align(int k, int order);
        int lead;
        int waited;
        lead = (order == TOGETHER ? 4 : 6) + k;
        waited = 0;
        forever begin
            @(negedge clk);
            if (!axil_clk && presented >= 0 && LINE - presented == lead)
                break;
            if (++waited == 2 * LINE)
                gap_request = 1;
        end
        @(posedge clk);
        #1;
    endtask

    // Withdraw a write and a read with a register reset
    // After A0 the master raises the VALIDs in the given order, and the slave
    // raises READY in the cycle after it sees them. In that cycle the master
    // takes axil_rst_n low and drops every VALID before the next edge, so no
    // handshake takes place, and none of the two may act or answer.
    task automatic withdraw(string name, logic [11:0] address, logic [31:0] data, logic [11:0] read_address,
                            int order, int drop, int k);
        int low_cycles;
        begin_episode(name);
        align(k, order);

        // Raise the VALIDs, the read with the later write half
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_araddr = read_address;
        s_axil_awvalid = order != DATA_FIRST;
        s_axil_wvalid = order != ADDRESS_FIRST;
        s_axil_arvalid = order == TOGETHER;
        if (order != TOGETHER) begin
            axil_step();
            s_axil_awvalid = 1;
            s_axil_wvalid = 1;
            s_axil_arvalid = 1;
        end

        // Let the slave see them at the next edge
        axil_step();

        // Reset and drop them in the READY cycle
        case (drop)
            EARLY: begin
                axil_rst_n = 0;
                release_valids();
            end
            MIDDLE: begin
                #(PERIOD_NS);
                axil_rst_n = 0;
                release_valids();
            end
            LATE: begin
                #(2 * PERIOD_NS - 2.0);
                axil_rst_n = 0;
                release_valids();
            end
            default: begin
                axil_rst_n = 0;
                #(2 * PERIOD_NS - 2.0);
                release_valids();
            end
        endcase

        // Hold the reset for 3 or 4 axil_clk cycles, then give the registers back
        low_cycles = 3 + int'(next_random() % 2);
        #(2 * low_cycles * PERIOD_NS);
        axil_step();
        axil_rst_n = 1;
        after_reset(address, read_address);
        end_episode();
    endtask

    task automatic release_valids();
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
    endtask

    // Access at once after the reset, then every touched register at its default
    task automatic after_reset(logic [11:0] address, logic [11:0] read_address);
        logic [31:0] value;
        value = next_random();
        axil_step();
        fork
            write_register(BOW_15, value);
            read_register(read_address, default_value(read_address));
        join
        read_register(BOW_15, value);
        write_register(BOW_15, 32'h0);
        read_register(address, default_value(address));
        read_register(STATUS, 32'h0);
        read_register(BOW_15, 32'h0);
    endtask

    // Reset while a write and a read wait behind responses not taken
    task automatic waiting_responses(string name);
        int waited;
        begin_episode(name);
        align(3, TOGETHER);

        // Complete a write and a read, and leave both responses waiting
        s_axil_awaddr = BOW_15;
        s_axil_wdata = 32'h0;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_araddr = CONTROL;
        s_axil_arvalid = 1;
        waited = 0;
        do begin
            axil_step();
            waited++;
        end while (!seen_awready && waited < 16);
        s_axil_araddr = WINDOW_3;
        s_axil_awaddr = BEAM_0;
        s_axil_wdata = 32'h03ff_ff00;
        repeat (2)
            axil_step();

        // Withdraw the next pair in reset
        axil_rst_n = 0;
        release_valids();
        #(6 * PERIOD_NS);
        axil_step();
        axil_rst_n = 1;
        after_reset(BEAM_0, WINDOW_3);
        end_episode();
    endtask

    // Reset before the slave sees the VALIDs
    task automatic unseen(string name);
        begin_episode(name);
        align(2, TOGETHER);
        s_axil_awaddr = CONTROL;
        s_axil_wdata = 32'h0;
        s_axil_wstrb = 4'hf;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_araddr = BOW_0;
        s_axil_arvalid = 1;
        #(PERIOD_NS);
        axil_rst_n = 0;
        release_valids();
        #(6 * PERIOD_NS);
        axil_step();
        axil_rst_n = 1;
        after_reset(CONTROL, BOW_0);
        end_episode();
    endtask

    initial begin
        string drop_name [4];
        string order_name [3];
        logic [11:0] target [4];
        logic [31:0] target_data [4];
        logic [11:0] read_target [4];
        string target_name [4];
        int order [6];
        int drop [6];
        int offset [4][6];
        int episodes;

        random_state = 32'h2545_f491 + BEAMS;
        errors = 0;
        episode_errors = 0;
        episode_name = "start";
        edge_number = 0;
        checking = 0;
        started = 0;
        column = 0;
        register_low = 0;
        write_waiting = 0;
        read_waiting = 0;
        beam_checks = 0;
        beam_cycles = 0;
        handshakes = 0;
        stream_on = 0;
        rst_n = 0;
        axil_rst_n = 0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        s_axil_araddr = '0;
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        drop_name = '{"early", "middle", "late", "held"};
        order_name = '{"together", "address first", "data first"};

        // Withdraw writes of every register group, with reads beside them
        target = '{BEAM_0, CONTROL, WINDOW_3, BOW_0};
        target_data = '{32'h03ff_ff00, 32'h0000_0000, 32'h0020_0028, 32'h2020_2020};
        target_name = '{"BEAM 0", "CONTROL", "WINDOW 3", "BOW 0"};
        read_target = '{WINDOW_3, CONTROL, BEAM_0, BOW_0};

        // Vary the drop point, the order and the line start k edges after the withdrawn edge
        // The delay and offset of a line are taken at its start. The lanes look
        // up bow entries 0 to 3, those of the exposed words, from 9 to 38 edges
        // into a line, so the bow-table writes are withdrawn 8 to 28 edges into
        // the line before.
        order = '{TOGETHER, TOGETHER, TOGETHER, TOGETHER, ADDRESS_FIRST, DATA_FIRST};
        drop = '{EARLY, MIDDLE, LATE, HELD, EARLY, MIDDLE};
        offset = '{'{2, 3, 1, 2, 3, 2}, '{2, 3, 1, 2, 3, 2}, '{2, 3, 1, 2, 3, 2}, '{20, 24, 28, 32, 36, 40}};

        // Release both resets at the start
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1;
        axil_rst_n = 1;
        repeat (8) @(posedge clk);
        #1;
        checking = 1;
        stream_on = 1;
        repeat (L0 + 8) @(posedge clk);
        #1;
        $display("register_reset: %0d beams, lines of %0d columns at full rate", BEAMS, LINE);

        episodes = 0;
        for (int t = 0; t < 4; t++) begin
            for (int v = 0; v < 6; v++) begin
                withdraw($sformatf("%s write withdrawn %s, VALIDs %s, line start %0d edges after",
                                   target_name[t], drop_name[drop[v]], order_name[order[v]], offset[t][v]),
                         target[t], target_data[t], read_target[t], order[v], drop[v], offset[t][v]);
                episodes++;
            end
        end
        waiting_responses("write and read withdrawn behind waiting responses");
        unseen("write and read withdrawn before the slave sees them");
        episodes += 2;

        begin_episode("end of the stream");
        repeat (L0 + 8) @(posedge clk);
        #1;
        if (episode_errors != 0)
            end_episode();
        $display("register_reset: %0d register resets, %0d handshakes, %0d lines, %0d columns checked in %0d cycles",
                 episodes, handshakes, lines_sent, beam_checks, beam_cycles);
        if (errors == 0 && beam_checks > 100 * episodes)
            $display("REGISTER RESET PASS");
        else
            $display("REGISTER RESET FAIL, %0d mismatches", errors);
        $finish;
    end

endmodule
