// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 11.764;
  localparam RESET_CYCLES = 3;
  localparam RUN_CYCLES = 60;

  reg clk = 1'b0;
  reg axil_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axil_rst_n = 1'b0;

  reg [95:0] s_axis_tdata = 96'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tuser = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;

  wire [127:0] beam_data;
  wire beam_valid;
  wire beam_line_start;

  reg [11:0] s_axil_awaddr = 12'd0;
  reg s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  reg [31:0] s_axil_wdata = 32'd0;
  reg [3:0] s_axil_wstrb = 4'd0;
  reg s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  reg s_axil_bready = 1'b1;
  reg [11:0] s_axil_araddr = 12'd0;
  reg s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  reg s_axil_rready = 1'b1;

  wire [7:0] scan_out;

  // Clocks, axil_clk rising with every other clk edge
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axil_clk = ~axil_clk;

  ouzel_bdp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .beam_data(beam_data),
    .beam_valid(beam_valid),
    .beam_line_start(beam_line_start),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  integer core_edges = 0;
  integer register_edges = 0;
  integer core_release = -1;
  integer register_release = -1;
  integer core_checked = 0;
  integer register_checked = 0;
  integer unknown_cycles = 0;
  integer column = 0;
  reg seen_valid = 1'b0;

  // Count an output that is not 0 or 1, and report its first unknown sample
  reg [15:0] reported = 16'd0;

  task check(input integer index, input [8*16-1:0] name, input [127:0] value, input integer width);
    integer bit_index;
    reg known;
    begin
      known = 1'b1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          known = 1'b0;
      if (!known) begin
        unknown_cycles = unknown_cycles + 1;
        if (!reported[index])
          $display("four_state_tb: unknown %0s from clk edge %0d (%0.3f ns)", name, core_edges, $realtime);
        reported[index] = 1'b1;
      end
    end
  endtask

  always @(posedge clk) core_edges = core_edges + 1;
  always @(posedge axil_clk) register_edges = register_edges + 1;

  // Sample the outputs just before each clk edge
  // Each domain is checked from the third edge of its clock on, where two
  // synchronizer edges and one edge of reset have passed.
  always @(posedge clk) begin
    #(CLK_PERIOD - 1.0);
    if (core_edges >= RESET_CYCLES) begin
      core_checked = core_checked + 1;
      check(0, "s_axis_tready", s_axis_tready, 1);
      check(1, "beam_valid", beam_valid, 1);
      check(2, "beam_line_start", beam_line_start, 1);
      check(3, "beam_data", beam_data, 128);
    end
    if (register_edges >= RESET_CYCLES) begin
      register_checked = register_checked + 1;
      check(4, "s_axil_awready", s_axil_awready, 1);
      check(5, "s_axil_wready", s_axil_wready, 1);
      check(6, "s_axil_bvalid", s_axil_bvalid, 1);
      check(7, "s_axil_bresp", s_axil_bresp, 2);
      check(8, "s_axil_arready", s_axil_arready, 1);
      check(9, "s_axil_rvalid", s_axil_rvalid, 1);
      check(10, "s_axil_rresp", s_axil_rresp, 2);
    end
  end

  // Stream known columns in lines of 8 once the core is out of reset
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      column = column + 1;
    if (beam_valid === 1'b1)
      seen_valid = 1'b1;
  end

  always @(negedge clk) begin
    if (core_release >= 0 && core_edges > core_release + 4) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {24{column[3:0]}};
      s_axis_tuser = (column % 8 == 0);
      s_axis_tlast = (column % 8 == 7);
    end
  end

  initial begin
    $display("four_state_tb: both resets asserted from time 0");

    // Hold each reset for its minimum length, the core's to the end of the
    // register reset, as the integration notes ask at power-up
    wait (register_edges == RESET_CYCLES);
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
    register_release = register_edges;
    $display("four_state_tb: axil_rst_n released after axil_clk edge %0d", register_edges);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = core_edges;
    $display("four_state_tb: rst_n released after clk edge %0d", core_edges);
  end

  // Write CONTROL and read STATUS once both domains run
  initial begin
    wait (register_release >= 0 && register_edges == register_release + 4);
    @(negedge axil_clk);
    $display("four_state_tb: write CONTROL");
    s_axil_awaddr = 12'h000;
    s_axil_wdata = 32'h0000_0031;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    @(posedge axil_clk);
    while (s_axil_awready !== 1'b1 && register_edges < register_release + 20) @(posedge axil_clk);
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (2) @(negedge axil_clk);
    $display("four_state_tb: read STATUS");
    s_axil_araddr = 12'h004;
    s_axil_arvalid = 1'b1;
    @(posedge axil_clk);
    while (s_axil_arready !== 1'b1 && register_edges < register_release + 30) @(posedge axil_clk);
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
  end

  // Run on and give the verdict
  initial begin
    wait (register_release >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2);
    $display("four_state_tb: %0d columns accepted, beam_valid seen %0s", column,
             seen_valid ? "yes" : "no");
    if (core_checked == 0 || register_checked == 0)
      $display("four_state_tb: FAIL no cycle checked (%0d clk, %0d axil_clk)", core_checked, register_checked);
    else if (unknown_cycles != 0)
      $display("four_state_tb: FAIL %0d unknown outputs in %0d clk and %0d axil_clk samples",
               unknown_cycles, core_checked, register_checked);
    else
      $display("four_state_tb: PASS %0d clk and %0d axil_clk samples known", core_checked, register_checked);
    $finish;
  end

endmodule
