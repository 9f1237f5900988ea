// Ouzel-BDP beam data path

module ouzel_bdp #(
    parameter int BEAMS = 16
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 axil_clk,
    input  logic                 axil_rst_n,

    input  logic [4*(BEAMS+8)-1:0] s_axis_tdata,
    input  logic                 s_axis_tvalid,
    output logic                 s_axis_tready,
    input  logic                 s_axis_tuser,
    input  logic                 s_axis_tlast,

    output logic [8*BEAMS-1:0]   beam_data,
    output logic                 beam_valid,
    output logic                 beam_line_start,

    input  logic [11:0]          s_axil_awaddr,
    input  logic                 s_axil_awvalid,
    output logic                 s_axil_awready,
    input  logic [31:0]          s_axil_wdata,
    input  logic [3:0]           s_axil_wstrb,
    input  logic                 s_axil_wvalid,
    output logic                 s_axil_wready,
    output logic [1:0]           s_axil_bresp,
    output logic                 s_axil_bvalid,
    input  logic                 s_axil_bready,
    input  logic [11:0]          s_axil_araddr,
    input  logic                 s_axil_arvalid,
    output logic                 s_axil_arready,
    output logic [31:0]          s_axil_rdata,
    output logic [1:0]           s_axil_rresp,
    output logic                 s_axil_rvalid,
    input  logic                 s_axil_rready,

    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic [7:0]           scan_in,
    output logic [7:0]           scan_out
);

    localparam int ROWS = BEAMS + 8;
    localparam int BANKS = (ROWS + 3) / 4;

    // Scan chains are stitched in the flow
    assign scan_out = '0;

    // Resets
    logic core_reset;
    logic register_reset;

    bdp_reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    bdp_reset_sync u_register_reset (
        .clk        (axil_clk),
        .reset_in_n (axil_rst_n),
        .test_mode  (test_mode),
        .reset      (register_reset)
    );

    // Line-buffer banks
    logic [BANKS-1:0]       bank_write_enable;
    logic [BANKS-1:0][8:0]  bank_write_address;
    logic [BANKS-1:0][31:0] bank_write_data;
    logic [BANKS-1:0]       bank_spare_enable;
    logic [BANKS-1:0][8:0]  bank_spare_address;
    logic [BANKS-1:0][31:0] bank_spare_data;
    logic [BANKS-1:0]       bank_read_enable;
    logic [BANKS-1:0][8:0]  bank_read_address;
    logic [BANKS-1:0][31:0] bank_read_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        bdp_bank u_bank (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_enable  (bank_write_enable[bank]),
            .write_address (bank_write_address[bank]),
            .write_data    (bank_write_data[bank]),
            .spare_enable  (bank_spare_enable[bank]),
            .spare_address (bank_spare_address[bank]),
            .spare_data    (bank_spare_data[bank]),
            .read_enable   (bank_read_enable[bank]),
            .read_address  (bank_read_address[bank]),
            .read_data     (bank_read_data[bank])
        );
    end

endmodule
