// Line-buffer bank

module bdp_bank (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        spare_enable,
    input  logic [8:0]  spare_address,
    output logic        spare_pending,
    output logic [31:0] spare_data,

    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic port0_enable;
    logic port0_clk;
    logic port1_clk;
    logic [31:0] port0_dout;
    logic [31:0] port1_dout;

    assign port0_enable = write_enable || spare_enable;

    // Gate each SRAM port on its own request
    bdp_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (port0_enable),
        .test_enable (scan_en),
        .gated_clk   (port0_clk)
    );

    bdp_clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (port1_clk)
    );

    bdp_sram u_sram (
        .clk0  (port0_clk),
        .csb0  (!port0_enable),
        .web0  (!write_enable),
        .addr0 (write_enable ? write_address : spare_address),
        .din0  (write_data),
        .dout0 (port0_dout),
        .clk1  (port1_clk),
        .csb1  (!read_enable),
        .addr1 (read_address),
        .dout1 (port1_dout)
    );

    // Track the reads in flight
    logic read_pending;
    logic read_clk;

    always_ff @(posedge clk) begin
        spare_pending <= spare_enable && !write_enable;
        read_pending <= read_enable;
    end

    // Gate the port 0 word at the SRAM pins
    // Select here and not at the bus, so the select takes the SRAM's half
    // cycle and the one spare read register can sit toward the windows.
    assign spare_data = {32{spare_pending}} & port0_dout;

    // Capture port 1 one cycle after each read
    bdp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= port1_dout;
    end

    // A port 1 read must never meet a port 0 write of the same word
    always_ff @(posedge clk) begin
        if (write_enable && read_enable) begin
            assert (write_address != read_address)
                else $error("bank read and write of word %0d in one cycle", write_address);
        end
    end

endmodule
