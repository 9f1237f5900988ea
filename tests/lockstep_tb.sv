// Lockstep comparison against the base RTL

module lockstep_tb #(
    parameter int BEAMS = 16
);

    localparam int ROWS = BEAMS + 8;
    localparam int WINDOWS = BEAMS + 2;
    localparam int LANES = (WINDOWS + 5) / 6;

    // Run settings
    // A random start sets every flop at random in both designs, so the ports
    // agree only once both resets act inside, at the third axil_clk edge
    // (clk edge 5) at the latest.
    bit          test_run = $test$plusargs("test_mode") != 0;
    bit          directed = $test$plusargs("directed") != 0;
    bit          random_start = $test$plusargs("random_start") != 0;
    bit          odd_lines = $test$plusargs("odd_lines") != 0;
    real         period = test_run ? 50.0 : 11.764;
    int unsigned seed;
    int          cycles;
    int          compare_from;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 100000;
        compare_from = random_start ? 5 : 1;
    end

    logic clk;
    logic axil_clk;
    logic rst_n;
    logic axil_rst_n;
    logic test_mode;

    assign test_mode = test_run;

    logic [4*ROWS-1:0] s_axis_tdata;
    logic              s_axis_tvalid;
    logic              s_axis_tuser;
    logic              s_axis_tlast;
    logic [11:0]       s_axil_awaddr;
    logic              s_axil_awvalid;
    logic [31:0]       s_axil_wdata;
    logic [3:0]        s_axil_wstrb;
    logic              s_axil_wvalid;
    logic              s_axil_bready;
    logic [11:0]       s_axil_araddr;
    logic              s_axil_arvalid;
    logic              s_axil_rready;

    // Outputs of both designs, in the same order
    typedef struct packed {
        logic               s_axis_tready;
        logic [8*BEAMS-1:0] beam_data;
        logic               beam_valid;
        logic               beam_line_start;
        logic               s_axil_awready;
        logic               s_axil_wready;
        logic [1:0]         s_axil_bresp;
        logic               s_axil_bvalid;
        logic               s_axil_arready;
        logic [31:0]        s_axil_rdata;
        logic [1:0]         s_axil_rresp;
        logic               s_axil_rvalid;
        logic [7:0]         scan_out;
    } ports_t;

    ports_t now;
    ports_t base;

    ouzel_bdp #(
        .BEAMS (BEAMS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .axil_clk        (axil_clk),
        .axil_rst_n      (axil_rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (now.s_axis_tready),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .beam_data       (now.beam_data),
        .beam_valid      (now.beam_valid),
        .beam_line_start (now.beam_line_start),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (now.s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (now.s_axil_wready),
        .s_axil_bresp    (now.s_axil_bresp),
        .s_axil_bvalid   (now.s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (now.s_axil_arready),
        .s_axil_rdata    (now.s_axil_rdata),
        .s_axil_rresp    (now.s_axil_rresp),
        .s_axil_rvalid   (now.s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .scan_en         (1'b0),
        .test_mode       (test_mode),
        .scan_in         (8'h00),
        .scan_out        (now.scan_out)
    );

    base_ouzel_bdp #(
        .BEAMS (BEAMS)
    ) reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .axil_clk        (axil_clk),
        .axil_rst_n      (axil_rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (base.s_axis_tready),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .beam_data       (base.beam_data),
        .beam_valid      (base.beam_valid),
        .beam_line_start (base.beam_line_start),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (base.s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (base.s_axil_wready),
        .s_axil_bresp    (base.s_axil_bresp),
        .s_axil_bvalid   (base.s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (base.s_axil_arready),
        .s_axil_rdata    (base.s_axil_rdata),
        .s_axil_rresp    (base.s_axil_rresp),
        .s_axil_rvalid   (base.s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .scan_en         (1'b0),
        .test_mode       (test_mode),
        .scan_in         (8'h00),
        .scan_out        (base.scan_out)
    );

    // Clocks, axil_clk rising with every other clk edge, or with every edge in test mode
    initial begin
        clk = 0;
        axil_clk = 0;
        forever begin
            #(period / 2.0);
            clk = 1;
            axil_clk = test_run ? 1'b1 : !axil_clk;
            #(period / 2.0);
            clk = 0;
            if (test_run)
                axil_clk = 0;
        end
    end

    // Random numbers, one generator for each stimulus process
    function automatic int unsigned shuffle(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int pick(inout int unsigned state, input int low, input int high);
        return low + int'(shuffle(state) % (high - low + 1));
    endfunction

    // Reference model, for the full-rate limits of each column
    bdp_model #(
        .BEAMS (BEAMS)
    ) model (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (now.s_axis_tready),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (now.s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (now.s_axil_wready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (now.s_axil_arready)
    );

    // Columns in accept order, by the clk edge that accepts them
    localparam int L0 = 17;
    localparam longint NONE = -1;

    int     cycle;
    longint column_at_edge [64];
    longint columns;
    bit     column_within [$];

    initial begin
        for (int e = 0; e < 64; e++)
            column_at_edge[e] = NONE;
    end

    // Take the model's verdict on the column it has just taken, then start afresh
    always @(posedge clk) begin
        if (column_at_edge[(cycle + 1) % 64] != NONE)
            column_within.push_back(model.within_limits);
        model.clear_figures();
    end

    // Dropped words
    // A request that no read serves by its last chance is dropped in the
    // cycle after edge t + 15 of the column accepted at t, so its underrun
    // event follows at t + 16. The window then shows dose 0 for the word
    // that it needs 8 to 15 columns later, and each of those columns reaches
    // the beam bus L0 edges after its own acceptance. The dose feeds its beam
    // and the neighbor sums of the beams on either side.
    localparam int DROP_AGE = 15;

    typedef struct {
        longint cycle;
        longint column;
        int     entry;
        bit     by_base;
    } drop_t;

    typedef struct {
        longint           first;
        longint           last;
        logic [BEAMS-1:0] beams;
    } excuse_t;

    // Keep the excuses of all beams in one queue, because Verilator 5.046
    // mixes up the queues of an array whose size is not a power of two
    drop_t   lone_drops [$];
    excuse_t excuses [$];
    int      shared_drops;
    int      base_drops;
    int      rtl_drops;
    int      lost_drops;
    bit      rtl_lone_drop;
    bit      base_lone_drop;

    task automatic take_drops(input logic [2*WINDOWS-1:0] rtl_dropped, input logic [2*WINDOWS-1:0] base_dropped);
        longint           column;
        logic [BEAMS-1:0] beams;
        column = cycle >= DROP_AGE ? column_at_edge[(cycle - DROP_AGE) % 64] : NONE;
        rtl_lone_drop = |(rtl_dropped & ~base_dropped);
        base_lone_drop = |(base_dropped & ~rtl_dropped);
        for (int e = 0; e < 2 * WINDOWS; e++) begin
            if (rtl_dropped[e] && base_dropped[e]) begin
                shared_drops++;
            end else if (rtl_dropped[e] || base_dropped[e]) begin
                if (base_dropped[e])
                    base_drops++;
                else
                    rtl_drops++;

                // A drop must belong to a column, or the excuse would miss its outputs
                if (column == NONE) begin
                    lost_drops++;
                    $display("lockstep: cycle %0d drops window %0d row slot %0d, but no column was accepted %0d edges before",
                             cycle, e / 2, e % 2, DROP_AGE);
                    continue;
                end
                lone_drops.push_back('{cycle, column, e, base_dropped[e]});
                beams = '0;
                for (int b = e / 2 - 2; b <= e / 2; b++)
                    if (b >= 0 && b < BEAMS)
                        beams[b] = 1'b1;
                excuses.push_back('{column + 8, column + 15, beams});
            end
        end
    endtask

    // A beam difference at a column is excused by a word that one side alone dropped
    function automatic logic [BEAMS-1:0] excused_beams_at(input longint column);
        logic [BEAMS-1:0] beams;
        while (excuses.size() > 0 && excuses[0].last < column)
            void'(excuses.pop_front());
        beams = '0;
        foreach (excuses[k])
            if (excuses[k].first <= column)
                beams |= excuses[k].beams;
        return beams;
    endfunction

    // Underrun flags set by a word that one side alone dropped since the
    // last clear. A drop reaches the flag two edges later. A STATUS read
    // returns the flags as they stand before its handshake edge, and a
    // write of 1 clears them at the clk edge after its own.
    bit rtl_lone_flag;
    bit base_lone_flag;
    bit clear_next;
    bit status_rtl_excused;
    bit status_base_excused;

    task automatic follow_flags();
        bit axil_edge;
        axil_edge = !axil_clk;

        // Note what a read at the coming edge returns
        if (axil_edge && s_axil_arvalid && now.s_axil_arready) begin
            status_rtl_excused = s_axil_araddr[11:2] == 10'd1 && rtl_lone_flag;
            status_base_excused = s_axil_araddr[11:2] == 10'd1 && base_lone_flag;
        end

        // Clear, set by one side alone, then hold in core reset
        if (clear_next) begin
            rtl_lone_flag = 0;
            base_lone_flag = 0;
        end
        clear_next = axil_edge && s_axil_awvalid && now.s_axil_awready && s_axil_wvalid && now.s_axil_wready
                     && s_axil_awaddr[11:2] == 10'd1 && s_axil_wstrb[0] && s_axil_wdata[0];
        if (rtl_lone_drop)
            rtl_lone_flag = 1;
        if (base_lone_drop)
            base_lone_flag = 1;
        if (dut.u_regs.core_reset)
            rtl_lone_flag = 0;
        if (reference.u_regs.core_reset)
            base_lone_flag = 0;
    endtask

    // Compare every output port in every cycle. Beam data may differ only at
    // the columns of a word that one side alone dropped, and STATUS only in
    // its underrun bit after such a drop.
    int      compared;
    int      mismatches;
    int      excused_cycles;
    int      excused_beams;
    int      excused_status_cycles;
    int      valid_cycles;
    int      lit_cycles;

    always @(negedge clk) begin
        ports_t           now_rest;
        ports_t           base_rest;
        longint           shown;
        logic [BEAMS-1:0] beam_differs;
        logic [BEAMS-1:0] beam_excused;
        bit               other_differs;
        bit               read_differs;
        bit               read_excused;
        cycle++;
        shown = cycle >= L0 ? column_at_edge[(cycle - L0) % 64] : NONE;
        if (cycle >= compare_from) begin
            compared++;
            now_rest = now;
            base_rest = base;
            now_rest.beam_data = '0;
            base_rest.beam_data = '0;
            now_rest.s_axil_rdata = '0;
            base_rest.s_axil_rdata = '0;
            other_differs = now_rest !== base_rest;
            read_differs = now.s_axil_rdata !== base.s_axil_rdata;
            read_excused = (now.s_axil_rdata ^ base.s_axil_rdata) === 32'd1
                           && (now.s_axil_rdata[0] ? status_rtl_excused : status_base_excused);
            for (int b = 0; b < BEAMS; b++)
                beam_differs[b] = now.beam_data[8*b +: 8] !== base.beam_data[8*b +: 8];
            beam_excused = shown != NONE ? beam_differs & excused_beams_at(shown) : '0;
            if (other_differs || (read_differs && !read_excused) || beam_differs != beam_excused) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("MISMATCH cycle %0d at %0t ns", cycle, $time);
                    if (now.s_axis_tready !== base.s_axis_tready)
                        $display("  s_axis_tready %b, base %b", now.s_axis_tready, base.s_axis_tready);
                    if (now.beam_valid !== base.beam_valid || now.beam_line_start !== base.beam_line_start)
                        $display("  beam_valid %b line_start %b, base %b %b", now.beam_valid,
                                 now.beam_line_start, base.beam_valid, base.beam_line_start);
                    if (beam_differs != beam_excused)
                        $display("  beam_data %h\n       base %h\n  beams without a drop %b", now.beam_data,
                                 base.beam_data, beam_differs & ~beam_excused);
                    if (now[48:0] !== base[48:0])
                        $display("  AXI4-Lite and scan %h, base %h", now[48:0], base[48:0]);
                end
            end else if (read_differs || |beam_differs) begin
                excused_cycles++;
                excused_beams += $countones(beam_differs);
                if (read_differs)
                    excused_status_cycles++;
                if (excused_cycles <= 3 && read_differs)
                    $display("lockstep: cycle %0d differs after a dropped word, beams %b and the STATUS underrun bit",
                             cycle, beam_differs);
                else if (excused_cycles <= 3)
                    $display("lockstep: cycle %0d differs after a dropped word, beams %b", cycle, beam_differs);
            end
            if (now.beam_valid)
                valid_cycles++;
            if (|now.beam_data)
                lit_cycles++;
        end

        // Follow the flags with the last cycle's drops, then take this cycle's
        follow_flags();
        if (cycle >= compare_from)
            take_drops(dut.u_sched.reset ? '0 : dut.u_sched.dropped,
                       reference.u_sched.reset ? '0 : reference.u_sched.dropped);

        // Number the column that the coming edge accepts
        column_at_edge[(cycle + 1) % 64] = NONE;
        if (s_axis_tvalid && now.s_axis_tready) begin
            column_at_edge[(cycle + 1) % 64] = columns;
            columns++;
        end
    end

    // Count bow lookups that meet a table load
    // A lookup meets a load when the entry it reads changes at the end of its
    // cycle. An early meet falls in the first clk cycle of a write or a
    // register reset, where the table keeps its value.
    int write_meets;
    int early_write_meets;
    int first_meets;
    int reset_meets;
    int early_reset_meets;

    for (genvar l = 0; l < LANES; l++) begin : g_probe
        always @(negedge clk) begin
            int index;
            if (|dut.u_addr.g_lane[l].age) begin
                index = dut.u_addr.g_lane[l].flag ? 0 : int'(dut.u_addr.g_lane[l].index_step);
                if (dut.u_regs.reset) begin
                    if (dut.bow[index] != 0) begin
                        if (dut.u_regs.reset_seen || test_mode)
                            reset_meets++;
                        else
                            early_reset_meets++;
                    end
                end else if (dut.u_regs.write_ready && dut.u_regs.write_bow[index / 4]
                             && dut.u_regs.write_strobe[index % 4]
                             && dut.u_regs.write_data[8 * (index % 4) +: 8] != dut.bow[index]) begin
                    if (dut.u_regs.ready_seen || test_mode) begin
                        write_meets++;
                        if (dut.u_addr.g_lane[l].flag)
                            first_meets++;
                    end else begin
                        early_write_meets++;
                    end
                end
            end
        end
    end

    // Stream, at full rate in the directed case
    // Random lines are long or short, with blank overscan, pauses and stalls,
    // and in one case some end off a word boundary.
    int unsigned stream_state;
    int          lines;
    int          short_lines;
    int          odd_count;
    int          pause_percent;
    int          accepted;
    int          line_position[1024];

    task automatic send_column(input int position, input int length, input int blank);
        bit ready;
        for (int r = 0; r < ROWS; r++)
            s_axis_tdata[4*r +: 4] = position >= length - blank ? 4'h0 : 4'(shuffle(stream_state));
        s_axis_tuser = position == 0;
        s_axis_tlast = position == length - 1;
        s_axis_tvalid = 1;
        do begin
            @(posedge clk);
            ready = now.s_axis_tready;
        end while (!ready);
        line_position[accepted % 1024] = position;
        accepted++;
        #1;
        s_axis_tvalid = 0;
        if (pick(stream_state, 0, 99) < pause_percent) begin
            repeat (pick(stream_state, 1, 12)) @(posedge clk);
            #1;
        end
    endtask

    initial begin
        int kind;
        int length;
        int blank;
        s_axis_tdata = '0;
        s_axis_tvalid = 0;
        s_axis_tuser = 0;
        s_axis_tlast = 0;
        stream_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
        repeat (20) @(posedge clk);
        #1;
        forever begin
            kind = pick(stream_state, 0, 19);
            pause_percent = !directed && pick(stream_state, 0, 3) == 0 ? 20 : 0;
            if (directed) begin
                length = 8 * pick(stream_state, 4, 16);
                blank = 16;
            end else if (kind < 3) begin
                length = 8 * pick(stream_state, 1, 8);
                blank = length / 2;
                short_lines++;
            end else if (kind < 5 && odd_lines) begin
                length = pick(stream_state, 1, 320);
                blank = length / 2;
                if (length % 8 != 0)
                    odd_count++;
            end else begin
                length = 8 * pick(stream_state, 24, 160);
                blank = pick(stream_state, 0, 3) == 0 ? length / 2 : length / 8;
            end
            for (int position = 0; position < length; position++)
                send_column(position, length, blank);
            lines++;
            if (!directed && pick(stream_state, 0, 9) == 0) begin
                repeat (pick(stream_state, 1, 40)) @(posedge clk);
                #1;
            end
        end
    end

    // Register traffic at the pins: writes in one process, reads in another
    int unsigned axil_state;
    int unsigned read_state;
    int          writes;
    int          bow_writes;
    int          reads;
    int          underrun_reads;
    logic [11:0] last_written;

    // Sample at an axil edge, then drive 1 ns later
    task automatic axil_step();
        @(posedge axil_clk);
        #1;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        int wait_cycles;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        last_written = address;
        wait_cycles = 0;
        do begin
            @(posedge axil_clk);
            wait_cycles++;
        end while (!(now.s_axil_awready && now.s_axil_wready) && wait_cycles < 64);
        #1;
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = directed || pick(axil_state, 0, 3) != 0;
        wait_cycles = 0;
        while (wait_cycles < 64) begin
            @(posedge axil_clk);
            wait_cycles++;
            if (now.s_axil_bvalid && s_axil_bready)
                break;
            #1;
            s_axil_bready = directed || pick(axil_state, 0, 2) != 0;
        end
        #1;
        s_axil_bready = 0;
        writes++;
    endtask

    task automatic read_register(input logic [11:0] address);
        int wait_cycles;
        s_axil_araddr = address;
        s_axil_arvalid = 1;
        wait_cycles = 0;
        do begin
            @(posedge axil_clk);
            wait_cycles++;
        end while (!now.s_axil_arready && wait_cycles < 64);
        #1;
        s_axil_arvalid = 0;
        s_axil_rready = pick(read_state, 0, 3) != 0;
        wait_cycles = 0;
        while (wait_cycles < 64) begin
            @(posedge axil_clk);
            wait_cycles++;
            if (now.s_axil_rvalid && s_axil_rready) begin
                if (address == 12'h004 && now.s_axil_rdata[0])
                    underrun_reads++;
                break;
            end
            #1;
            s_axil_rready = pick(read_state, 0, 2) != 0;
        end
        #1;
        s_axil_rready = 0;
        reads++;
    endtask

    function automatic logic [31:0] window_word(input int delay, input int offset);
        return {8'h0, 8'(offset), 6'h0, 10'(delay)};
    endfunction

    // Load a whole configuration. Plan 0 puts nine row streams on bank 0
    // (windows 4, 10 and 16 at -1/32 row), plan 1 grants both rows of every
    // window in one cycle (delay w, offset 0), plan 2 is random within one row,
    // and plan 3 spreads the offsets over three rows to overload the banks.
    task automatic configure(input int plan);
        int base_delay;
        int base_offset;
        base_delay = pick(axil_state, 0, 200);
        base_offset = pick(axil_state, -40, 40);
        for (int w = 0; w < WINDOWS; w++) begin
            case (plan)
                0: write_register(12'h100 + 12'(4 * w), window_word(base_delay, (w % 6 == 4) ? -1 : 0), 4'hf);
                1: write_register(12'h100 + 12'(4 * w), window_word(w, 0), 4'hf);
                3: write_register(12'h100 + 12'(4 * w), window_word(8 * w, pick(axil_state, -48, 48)), 4'hf);
                default: write_register(12'h100 + 12'(4 * w),
                                        window_word(pick(axil_state, 0, 300), base_offset + pick(axil_state, 0, 31)),
                                        4'hf);
            endcase
        end
        for (int g = 0; g < 16; g++)
            write_register(12'h300 + 12'(4 * g), plan >= 2 ? shuffle(axil_state) & 32'h0f0f_0f0f : 32'h0, 4'hf);
        write_register(12'h000, {24'h0, 4'(pick(axil_state, 3, 8)), 4'h1}, 4'hf);
    endtask

    // Directed case: bow writes and register resets that land while the
    // lanes look the changed entries up. Every window keeps delay 0 and
    // offset 0, the defaults, so a register reset changes only the bow table.
    logic [63:0][7:0] bow_shadow;
    int               directed_resets;

    task automatic write_bow_group(input int group);
        logic [31:0] data;
        for (int j = 0; j < 4; j++) begin
            data[8*j +: 8] = 8'(1 + (int'(bow_shadow[4 * group + j]) + pick(axil_state, 0, 29)) % 31);
            bow_shadow[4 * group + j] = data[8*j +: 8];
        end
        write_register(12'h300 + 12'(4 * group), data, 4'hf);
        bow_writes++;
    endtask

    // Find the group that the lanes read when a write started now lands. A
    // write lands 2 axil_clk edges after it starts, and a lane reads the
    // entry of the word after its window's boundary 1 to 6 cycles after the
    // boundary column is accepted.
    function automatic int landing_group();
        int landing;
        int column;
        int next_word;
        landing = test_run ? 2 : 4;
        column = accepted + landing - pick(axil_state, 2, 7) - 16;
        if (column < 0)
            return 0;
        next_word = column - line_position[column % 1024] % 8 + 8;
        return (line_position[next_word % 1024] / 8) % 64 / 4;
    endfunction

    task automatic run_directed();
        for (int g = 0; g < 16; g++)
            write_bow_group(g);
        forever begin
            repeat (24)
                write_bow_group(landing_group());

            // Reset the registers at a random clk phase, then fill the table again
            repeat (pick(axil_state, 0, 1)) @(posedge clk);
            #1;
            axil_rst_n = 0;
            repeat ((test_run ? 1 : 2) * pick(axil_state, 3, 4)) @(posedge clk);
            #1;
            axil_rst_n = 1;
            directed_resets++;
            bow_shadow = '0;
            repeat (4) axil_step();
            for (int g = 0; g < 16; g++)
                write_bow_group(g);
        end
    endtask

    initial begin
        int choice;
        logic [11:0] address;
        logic [31:0] data;
        s_axil_awaddr = '0;
        s_axil_awvalid = 0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        last_written = '0;
        bow_shadow = '0;
        axil_state = 32'h85eb_ca6b ^ (seed * 32'h0001_0003);
        repeat (12) axil_step();
        if (directed)
            run_directed();
        configure(seed % 4);
        forever begin
            repeat (pick(axil_state, 0, 20)) axil_step();
            choice = pick(axil_state, 0, 99);
            if (choice < 45) begin
                write_register(12'h300 + 12'(4 * pick(axil_state, 0, 15)), shuffle(axil_state) & 32'h1f1f_1f1f,
                               4'(pick(axil_state, 1, 15)));
                bow_writes++;
            end else if (choice < 60) begin
                write_register(12'h100 + 12'(4 * pick(axil_state, 0, WINDOWS - 1)),
                               window_word(pick(axil_state, 0, 300), pick(axil_state, -8, 8)), 4'(pick(axil_state, 1, 15)));
            end else if (choice < 72) begin
                write_register(12'h200 + 12'(4 * pick(axil_state, 0, BEAMS - 1)), shuffle(axil_state),
                               4'(pick(axil_state, 1, 15)));
            end else if (choice < 80) begin
                write_register(12'h000, {24'h0, 4'(pick(axil_state, 0, 15)), 3'h0,
                                         1'(pick(axil_state, 0, 9) != 0)}, 4'(pick(axil_state, 1, 3)));
            end else if (choice < 88) begin
                write_register(12'h004, 32'(pick(axil_state, 0, 7)), 4'hf);
            end else if (choice < 92) begin
                configure(pick(axil_state, 0, 3));
            end else begin
                address = 12'(pick(axil_state, 0, 4095));
                data = shuffle(axil_state);

                // Keep a window's delay within the specification's 976 columns
                if (address[11:8] == 4'h1 && data[9:0] > 10'd976)
                    data[9:0] = data[9:0] - 10'd976;
                write_register(address, data, 4'hf);
            end
        end
    end

    // Reads beside the writes, often of the register just written
    initial begin
        int choice;
        s_axil_araddr = '0;
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        read_state = 32'h27d4_eb2f ^ (seed * 32'h0001_0101);
        repeat (12) axil_step();
        forever begin
            repeat (pick(read_state, 0, 12)) axil_step();
            choice = pick(read_state, 0, 99);
            if (choice < 30)
                read_register(12'h004);
            else if (choice < 60)
                read_register(last_written);
            else
                read_register(12'(4 * pick(read_state, 0, 1023)));
        end
    end

    // Resets, alone, together and partly overlapped, from the minimum length
    // up, in mid-traffic. A register reset lasts a whole number of axil_clk
    // cycles, 3 at least.
    int unsigned reset_state;
    int          core_resets;
    int          register_resets;
    int          short_resets;
    int          overlapped_resets;

    task automatic pulse_core(input int start, input int length);
        if (length > 0) begin
            repeat (start) @(posedge clk);
            #1;
            rst_n = 0;
            repeat (length) @(posedge clk);
            #1;
            rst_n = 1;
            core_resets++;
        end
    endtask

    task automatic pulse_register(input int start, input int length);
        if (length > 0) begin
            repeat (start) @(posedge clk);
            #1;
            axil_rst_n = 0;
            repeat (length) @(posedge clk);
            #1;
            axil_rst_n = 1;
            register_resets++;
        end
    endtask

    initial begin
        int kind;
        int core_start;
        int core_length;
        int register_start;
        int register_length;
        rst_n = 0;
        axil_rst_n = 0;
        reset_state = 32'hc2b2_ae35 ^ (seed * 32'h0100_0001);
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1;
        axil_rst_n = 1;
        while (!directed) begin
            repeat (pick(reset_state, 2000, 12000)) @(posedge clk);
            kind = pick(reset_state, 0, 3);
            core_length = pick(reset_state, 0, 2) == 0 ? 3 : pick(reset_state, 3, 12);
            register_length = (test_run ? 1 : 2) * (pick(reset_state, 0, 2) == 0 ? 3 : pick(reset_state, 3, 6));
            core_start = 0;
            register_start = 0;
            if (kind == 0)
                register_length = 0;
            if (kind == 1)
                core_length = 0;
            if (kind == 3) begin
                if (pick(reset_state, 0, 1) == 0)
                    register_start = pick(reset_state, 1, core_length + 2);
                else
                    core_start = pick(reset_state, 1, register_length + 2);
                overlapped_resets++;
            end
            if (core_length == 3 || register_length == (test_run ? 3 : 6))
                short_resets++;
            fork
                pulse_core(core_start, core_length);
                pulse_register(register_start, register_length);
            join
        end
    end

    // A drop competes with the requests of 8 columns on each side
    function automatic bit drop_within(input longint column);
        for (longint k = column - 8; k <= column + 8; k++)
            if (k >= 0 && k < column_within.size() && !column_within[k])
                return 0;
        return 1;
    endfunction

    // Report progress and the verdict
    initial begin
        bit covered;
        string mode;
        int within_columns;
        int base_within;
        int rtl_within;
        int listed;
        #1;
        mode = "";
        if (test_run)
            mode = {mode, ", test mode"};
        if (directed)
            mode = {mode, ", directed"};
        if (random_start)
            mode = {mode, ", random start"};
        if (odd_lines)
            mode = {mode, ", lines off word boundaries"};
        $display("lockstep: seed %0d, %0d cycles, %0d beams%s", seed, cycles, BEAMS, mode);
        for (int step = 1; step <= 10; step++) begin
            repeat (cycles / 10) @(posedge clk);
            $display("lockstep: %0d cycles compared, %0d mismatches, %0d excused, %0d lines, %0d writes (%0d bow), %0d reads",
                     compared, mismatches, excused_cycles, lines, writes, bow_writes, reads);
            if (mismatches > 10)
                break;
        end
        $display("lockstep: %0d valid and %0d nonzero beam cycles, %0d short and %0d odd lines, %0d underrun reads",
                 valid_cycles, lit_cycles, short_lines, odd_count, underrun_reads);
        $display("lockstep: %0d core and %0d register resets (%0d at the minimum length, %0d overlapped)",
                 core_resets, register_resets + directed_resets, short_resets, overlapped_resets);
        $display("lockstep: bow lookups meeting a load: %0d by write (%0d in the first cycle, %0d on line starts), %0d by reset (%0d in the first cycle)",
                 write_meets, early_write_meets, first_meets, reset_meets, early_reset_meets);

        // Judge each word that one side alone dropped by the limits around its column
        within_columns = 0;
        foreach (column_within[k])
            within_columns += column_within[k];
        base_within = 0;
        rtl_within = 0;
        foreach (lone_drops[k]) begin
            if (drop_within(lone_drops[k].column)) begin
                if (lone_drops[k].by_base)
                    base_within++;
                else
                    rtl_within++;
            end
        end
        $display("lockstep: %0d of %0d columns within the full-rate limits", within_columns, column_within.size());
        $display("lockstep: dropped words: %0d by both, %0d by the base alone (%0d within the limits), %0d by the RTL alone (%0d within the limits)",
                 shared_drops, base_drops, base_within, rtl_drops, rtl_within);
        $display("lockstep: differences excused in %0d cycles: %0d beam outputs, %0d cycles of STATUS read data",
                 excused_cycles, excused_beams, excused_status_cycles);
        listed = 0;
        foreach (lone_drops[k]) begin
            if (!lone_drops[k].by_base && listed < 10) begin
                $display("lockstep: the RTL alone drops window %0d row slot %0d at cycle %0d (column %0d, %s the limits)",
                         lone_drops[k].entry / 2, lone_drops[k].entry % 2, lone_drops[k].cycle, lone_drops[k].column,
                         drop_within(lone_drops[k].column) ? "within" : "outside");
                listed++;
            end
        end

        // The directed case must meet every load it aims at
        covered = write_meets > 0 && first_meets > 0 && reset_meets > 0;
        if (!test_run)
            covered = covered && early_write_meets > 0 && early_reset_meets > 0;
        if (directed && !covered)
            $display("lockstep: the directed case met too few table loads");
        // Outside the full-rate limits the interface leaves free which
        // window misses, so only a lone RTL drop within them fails
        if (mismatches == 0 && rtl_within == 0 && lost_drops == 0 && valid_cycles > cycles / 4 && lit_cycles > cycles / 8 && (covered || !directed))
            $display("LOCKSTEP PASS seed %0d", seed);
        else
            $display("LOCKSTEP FAIL seed %0d", seed);
        $finish;
    end

endmodule
