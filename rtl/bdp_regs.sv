// Register file

module bdp_regs #(
    parameter int BEAMS = 16,
    parameter int WINDOWS = BEAMS + 2
) (
    input  logic                        axil_clk,
    input  logic                        reset,
    input  logic                        clk,
    input  logic                        core_reset,
    input  logic                        scan_en,
    input  logic                        test_mode,

    input  logic [11:0]                 s_axil_awaddr,
    input  logic                        s_axil_awvalid,
    output logic                        s_axil_awready,
    input  logic [31:0]                 s_axil_wdata,
    input  logic [3:0]                  s_axil_wstrb,
    input  logic                        s_axil_wvalid,
    output logic                        s_axil_wready,
    output logic [1:0]                  s_axil_bresp,
    output logic                        s_axil_bvalid,
    input  logic                        s_axil_bready,
    input  logic [11:0]                 s_axil_araddr,
    input  logic                        s_axil_arvalid,
    output logic                        s_axil_arready,
    output logic [31:0]                 s_axil_rdata,
    output logic [1:0]                  s_axil_rresp,
    output logic                        s_axil_rvalid,
    input  logic                        s_axil_rready,

    input  logic                        underrun_event,
    input  logic                        range_event,
    input  logic                        line_length_event,
    input  logic [31:0]                 written_count,

    output logic                        enable,
    output logic [3:0]                  bow_shift,
    output logic [WINDOWS-1:0][9:0]     delay,
    output logic [WINDOWS-1:0][7:0]     offset,
    output logic [63:0][7:0]            bow,
    output logic [15:0]                 bow_load_group,
    output logic [3:0]                  bow_load_strobe,
    output logic [31:0]                 bow_load_value,

    output logic                        coefficient_write,
    output logic [4:0]                  coefficient_beam,
    output logic [26:0]                 coefficient_data,
    output logic [3:0]                  coefficient_strobe,
    output logic [4:0]                  coefficient_read_beam,
    input  logic [26:0]                 coefficient_read_in
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int CONTROL = 0;
    localparam int STATUS = 1;
    localparam int COLUMNS = 2;
    localparam int BEAM_COUNT = 3;
    localparam int WINDOW_BASE = 'h100 / 4;
    localparam int BEAM_BASE = 'h200 / 4;
    localparam int BOW_BASE = 'h300 / 4;

    // The two low address bits select nothing, since every register is a whole word
    logic address_unused;

    assign address_unused = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    // Write channel
    logic           write_ready;
    logic           write_response;
    logic [1:0]     write_status;
    logic [9:0]     write_address;
    logic [31:0]    write_data;
    logic [3:0]     write_strobe;
    logic           write_start;
    logic           write_fire;

    assign write_start = s_axil_awvalid && s_axil_wvalid && !write_ready && !write_response;

    // Complete a write only where both VALIDs meet READY, since a master in
    // reset withdraws them without a handshake
    assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= write_start;
            if (write_fire) begin
                write_response <= 1'b1;
            end else if (s_axil_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // Take address and data when the write starts, since AXI holds them until the handshake
    logic write_clk;

    bdp_clock_gate u_write_gate (
        .clk         (axil_clk),
        .enable      (write_start),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address <= s_axil_awaddr[11:2];
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end

    // Decode the write
    logic write_control;
    logic write_status_clear;
    logic write_known;
    logic [WINDOWS-1:0] write_window;
    logic [15:0] write_bow;
    logic write_beam;

    assign write_control = write_address == 10'(CONTROL);
    assign write_status_clear = write_address == 10'(STATUS);
    assign write_beam = write_address >= 10'(BEAM_BASE) && write_address < 10'(BEAM_BASE + BEAMS);

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window_decode
        assign write_window[window] = write_address == 10'(WINDOW_BASE + window);
    end

    for (genvar group = 0; group < 16; group++) begin : g_bow_decode
        assign write_bow[group] = write_address == 10'(BOW_BASE + group);
    end

    assign write_known = write_address < 10'(BEAM_COUNT + 1) || write_beam || |write_window || |write_bow;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            write_status <= OKAY;
        end else if (write_fire) begin
            write_status <= write_known ? OKAY : SLVERR;
        end
    end

    // Hold READY and VALID low from the first cycle of a register reset
    assign s_axil_awready = write_ready && !reset;
    assign s_axil_wready = write_ready && !reset;
    assign s_axil_bvalid = write_response && !reset;
    assign s_axil_bresp = write_status;

    // Written value, zero during a register reset
    // Every register group loads this word, so the zero defaults need no
    // reset gating of their own.
    logic [31:0] write_value;

    assign write_value = reset ? 32'd0 : write_data;

    // Control register
    logic        control_clk;
    logic [31:0] control_word;

    assign control_word = {24'd0, bow_shift, 3'd0, enable};

    bdp_clock_gate u_control_gate (
        .clk         (axil_clk),
        .enable      ((write_fire && write_control && write_strobe[0]) || reset),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        enable <= write_value[0] || reset;
        bow_shift <= reset ? 4'd3 : write_value[7:4];
    end

    // Window registers, one clock gate per byte lane
    logic [WINDOWS-1:0][31:0] window_word;

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
        logic [2:0] lane_clk;
        logic [7:0] delay_low;
        logic [1:0] delay_high;
        logic [7:0] offset_field;

        for (genvar lane = 0; lane < 3; lane++) begin : g_lane
            bdp_clock_gate u_gate (
                .clk         (axil_clk),
                .enable      ((write_fire && write_window[window] && write_strobe[lane]) || reset),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[lane])
            );
        end

        always_ff @(posedge lane_clk[0]) begin
            delay_low <= write_value[7:0];
        end

        always_ff @(posedge lane_clk[1]) begin
            delay_high <= write_value[9:8];
        end

        always_ff @(posedge lane_clk[2]) begin
            offset_field <= write_value[23:16];
        end

        assign delay[window] = {delay_high, delay_low};
        assign offset[window] = offset_field;
        assign window_word[window] = {8'd0, offset_field, 6'd0, delay_high, delay_low};
    end

    // Bow table, one clock gate per entry
    for (genvar entry = 0; entry < 64; entry++) begin : g_bow
        logic       bow_clk;
        logic [7:0] bow_entry;

        bdp_clock_gate u_gate (
            .clk         (axil_clk),
            .enable      ((write_fire && write_bow[entry / 4] && write_strobe[entry % 4]) || reset),
            .test_enable (scan_en),
            .gated_clk   (bow_clk)
        );

        always_ff @(posedge bow_clk) begin
            bow_entry <= write_value[8 * (entry % 4) +: 8];
        end

        assign bow[entry] = bow_entry;
    end

    // Name the bow entries that load at the next clk edge
    // The address unit looks an entry up one cycle before it uses it, so in
    // the clk cycle that ends at a write's axil_clk edge it takes the written
    // value from here. write_ready lasts two clk cycles, and only the second
    // ends at that edge. A reset loads zero at its first axil_clk edge, so
    // announcing zero in every later cycle of it changes nothing. In
    // test_mode every clk edge is an axil_clk edge.
    // The VALID ports reach the clk registers only in write_due_cycle, which
    // ends at an axil_clk edge, so the constraints give them two clk cycles.
    logic ready_seen;
    logic reset_seen;
    logic write_due_cycle;
    logic bow_write_due;
    logic bow_reset_due;

    always_ff @(posedge clk) begin
        ready_seen <= write_ready;
        reset_seen <= reset;
    end

    assign write_due_cycle = write_ready && (ready_seen || test_mode);
    assign bow_write_due = write_due_cycle && s_axil_awvalid && s_axil_wvalid;
    assign bow_reset_due = reset && (reset_seen || test_mode);
    assign bow_load_group = ({16{bow_write_due}} & write_bow) | {16{bow_reset_due}};
    assign bow_load_strobe = write_strobe | {4{bow_reset_due}};
    assign bow_load_value = write_value;

    // Beam coefficient bus
    assign coefficient_write = write_fire && write_beam;
    assign coefficient_beam = write_address[4:0];
    assign coefficient_data = write_data[26:0];
    assign coefficient_strobe = write_strobe;

    // Status clear
    // The clear request lasts one axil_clk cycle, two clk cycles, so the clk
    // side acts only on its first cycle. A flag set by an event in the
    // second cycle must stay set.
    logic       clear_request;
    logic [2:0] clear_mask;
    logic       clear_taken;
    logic       clear_now;
    logic [2:0] flags;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            clear_request <= 1'b0;
        end else begin
            clear_request <= write_fire && write_status_clear && write_strobe[0];
        end
    end

    always_ff @(posedge axil_clk) begin
        if (write_fire && write_status_clear) begin
            clear_mask <= write_data[2:0];
        end
    end

    always_ff @(posedge clk) begin
        clear_taken <= clear_request;
    end

    assign clear_now = clear_request && !clear_taken;

    // Sticky flags in the clk domain
    always_ff @(posedge clk) begin
        if (core_reset) begin
            flags <= 3'd0;
        end else begin
            flags <= {line_length_event, range_event, underrun_event} | (flags & ~({3{clear_now}} & clear_mask));
        end
    end

    // Read channel
    logic           read_ready;
    logic           read_response;
    logic [9:0]     read_address;
    logic           read_start;
    logic           read_fire;
    logic [31:0]    read_value;
    logic           read_known;

    assign read_start = s_axil_arvalid && !read_ready && !read_response;
    assign read_fire = read_ready && s_axil_arvalid;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready <= read_start;
            if (read_fire) begin
                read_response <= 1'b1;
            end else if (s_axil_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    logic address_clk;

    bdp_clock_gate u_address_gate (
        .clk         (axil_clk),
        .enable      (read_start),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        read_address <= s_axil_araddr[11:2];
    end

    assign coefficient_read_beam = read_address[4:0];

    // Decode the read
    logic               read_control;
    logic               read_status;
    logic               read_columns;
    logic               read_beams;
    logic               read_beam;
    logic [WINDOWS-1:0] read_window;
    logic [15:0]        read_bow;

    assign read_control = read_address == 10'(CONTROL);
    assign read_status = read_address == 10'(STATUS);
    assign read_columns = read_address == 10'(COLUMNS);
    assign read_beams = read_address == 10'(BEAM_COUNT);
    assign read_beam = read_address >= 10'(BEAM_BASE) && read_address < 10'(BEAM_BASE + BEAMS);

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window_read
        assign read_window[window] = read_address == 10'(WINDOW_BASE + window);
    end

    for (genvar group = 0; group < 16; group++) begin : g_bow_read
        assign read_bow[group] = read_address == 10'(BOW_BASE + group);
    end

    assign read_known = read_address < 10'(BEAM_COUNT + 1) || read_beam || |read_window || |read_bow;

    // Select the read word as an AND-OR of the decoded registers
    always_comb begin
        read_value = ({32{read_control}} & control_word)
                   | ({32{read_status}} & {29'd0, flags})
                   | ({32{read_columns}} & written_count)
                   | ({32{read_beams}} & 32'(BEAMS))
                   | ({32{read_beam}} & {5'd0, coefficient_read_in});
        for (int window = 0; window < WINDOWS; window++) begin
            read_value = read_value | ({32{read_window[window]}} & window_word[window]);
        end
        for (int group = 0; group < 16; group++) begin
            read_value = read_value | ({32{read_bow[group]}} & bow[4*group +: 4]);
        end
    end

    logic read_clk;

    bdp_clock_gate u_read_gate (
        .clk         (axil_clk),
        .enable      (read_fire),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        s_axil_rdata <= read_value;
    end

    // Keep the response defined from reset on
    always_ff @(posedge axil_clk) begin
        if (reset) begin
            s_axil_rresp <= OKAY;
        end else if (read_fire) begin
            s_axil_rresp <= read_known ? OKAY : SLVERR;
        end
    end

    assign s_axil_arready = read_ready && !reset;
    assign s_axil_rvalid = read_response && !reset;

endmodule
