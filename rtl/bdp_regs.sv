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

    // Write channel
    logic           write_ready;
    logic           write_response;
    logic [1:0]     write_status;
    logic [9:0]     write_address;
    logic [31:0]    write_data;
    logic [3:0]     write_strobe;
    logic           write_start;

    assign write_start = s_axil_awvalid && s_axil_wvalid && !write_ready && !write_response;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
        end else begin
            write_ready <= write_start;
            if (write_ready) begin
                write_response <= 1'b1;
            end else if (s_axil_bready) begin
                write_response <= 1'b0;
            end
        end
    end

    // Take address and data when the write starts, since AXI holds them until the handshake
    always_ff @(posedge axil_clk) begin
        if (write_start) begin
            write_address <= s_axil_awaddr[11:2];
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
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
        if (write_ready) begin
            write_status <= write_known ? OKAY : SLVERR;
        end
    end

    // Hold READY and VALID low from the first cycle of a register reset
    assign s_axil_awready = write_ready && !reset;
    assign s_axil_wready = write_ready && !reset;
    assign s_axil_bvalid = write_response && !reset;
    assign s_axil_bresp = write_status;

    // Merge the written bytes into a register word
    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
        logic [31:0] result;
        for (int lane = 0; lane < 4; lane++) begin
            result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
        end
        return result;
    endfunction

    // Control register
    logic       control_clk;
    logic       enable_bit;
    logic [3:0] bow_shift_field;
    logic [31:0] control_word;
    logic [31:0] control_next;

    assign control_word = {24'd0, bow_shift_field, 3'd0, enable_bit};
    assign control_next = merge(control_word, write_data, write_strobe);

    bdp_clock_gate u_control_gate (
        .clk         (axil_clk),
        .enable      ((write_ready && write_control) || reset),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (reset) begin
            enable_bit <= 1'b1;
            bow_shift_field <= 4'd3;
        end else begin
            enable_bit <= control_next[0];
            bow_shift_field <= control_next[7:4];
        end
    end

    // Show the defaults to the core from the first cycle of a register reset
    // The gated registers take their defaults one axil_clk edge later, which
    // is too late for a line that starts two clk edges after the reset.
    assign enable = enable_bit || reset;
    assign bow_shift = reset ? 4'd3 : bow_shift_field;

    // Window registers
    logic [WINDOWS-1:0][31:0] window_word;

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
        logic        window_clk;
        logic [9:0]  delay_field;
        logic [7:0]  offset_field;
        logic [31:0] window_next;

        assign delay[window] = reset ? 10'd0 : delay_field;
        assign offset[window] = reset ? 8'd0 : offset_field;
        assign window_word[window] = {8'd0, offset_field, 6'd0, delay_field};
        assign window_next = merge(window_word[window], write_data, write_strobe);

        bdp_clock_gate u_gate (
            .clk         (axil_clk),
            .enable      ((write_ready && write_window[window]) || reset),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge window_clk) begin
            if (reset) begin
                delay_field <= 10'd0;
                offset_field <= 8'd0;
            end else begin
                delay_field <= window_next[9:0];
                offset_field <= window_next[23:16];
            end
        end
    end

    // Bow table
    logic [15:0][31:0] bow_word;

    for (genvar group = 0; group < 16; group++) begin : g_bow
        logic        bow_clk;
        logic [31:0] entries;

        assign bow[4*group +: 4] = reset ? 32'd0 : entries;
        assign bow_word[group] = entries;

        bdp_clock_gate u_gate (
            .clk         (axil_clk),
            .enable      ((write_ready && write_bow[group]) || reset),
            .test_enable (scan_en),
            .gated_clk   (bow_clk)
        );

        always_ff @(posedge bow_clk) begin
            if (reset) begin
                entries <= 32'd0;
            end else begin
                entries <= merge(entries, write_data, write_strobe);
            end
        end
    end

    // Beam coefficient bus
    assign coefficient_write = write_ready && write_beam;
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
            clear_request <= write_ready && write_status_clear && write_strobe[0];
        end
    end

    always_ff @(posedge axil_clk) begin
        if (write_ready && write_status_clear) begin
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
    logic [31:0]    read_value;
    logic           read_known;

    assign read_start = s_axil_arvalid && !read_ready && !read_response;

    always_ff @(posedge axil_clk) begin
        if (reset) begin
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            read_ready <= read_start;
            if (read_ready) begin
                read_response <= 1'b1;
            end else if (s_axil_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    always_ff @(posedge axil_clk) begin
        if (read_start) begin
            read_address <= s_axil_araddr[11:2];
        end
    end

    assign coefficient_read_beam = read_address[4:0];

    // Select the read word
    always_comb begin
        read_value = 32'd0;
        read_known = 1'b1;
        if (read_address == 10'(CONTROL)) begin
            read_value = control_word;
        end else if (read_address == 10'(STATUS)) begin
            read_value = {29'd0, flags};
        end else if (read_address == 10'(COLUMNS)) begin
            read_value = written_count;
        end else if (read_address == 10'(BEAM_COUNT)) begin
            read_value = 32'(BEAMS);
        end else if (read_address >= 10'(WINDOW_BASE) && read_address < 10'(WINDOW_BASE + WINDOWS)) begin
            read_value = window_word[read_address[4:0]];
        end else if (read_address >= 10'(BEAM_BASE) && read_address < 10'(BEAM_BASE + BEAMS)) begin
            read_value = {5'd0, coefficient_read_in};
        end else if (read_address >= 10'(BOW_BASE) && read_address < 10'(BOW_BASE + 16)) begin
            read_value = bow_word[read_address[3:0]];
        end else begin
            read_known = 1'b0;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (read_ready) begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_known ? OKAY : SLVERR;
        end
    end

    assign s_axil_arready = read_ready && !reset;
    assign s_axil_rvalid = read_response && !reset;

endmodule
