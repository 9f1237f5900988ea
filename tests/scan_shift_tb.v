// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam COMPARED = 256;
  localparam MAX_CYCLES = 4096;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Both clocks come from the tester clock in test mode
  always #25 clock = ~clock;

  ouzel_bdp dut (
    .clk(clock),
    .axil_clk(clock),
    .rst_n(1'b1),
    .axil_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(96'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_rready(1'b0),
    .s_axis_tready(),
    .beam_data(),
    .beam_valid(),
    .beam_line_start(),
    .s_axil_awready(),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid()
  );

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  reg [31:0] state [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] received [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] unknown [0:CHAINS-1];

  integer argument_length;
  integer argument_inverted;
  integer chain;
  integer source;
  integer cycle;
  integer cycles;
  integer delay;
  integer errors;
  integer unknowns;
  integer failed;
  integer found;
  reg match;

  // Advance a chain's xorshift pattern by one bit
  task next_bit(input integer index);
    reg [31:0] value;
    begin
      value = state[index];
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      state[index] = value;
    end
  endtask

  initial begin
    failed = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument_length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), argument_inverted)) begin
        $display("scan_shift_tb: FAIL no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = argument_length;
      inverted[chain] = argument_inverted;
      if (length[chain] < 1 || length[chain] + COMPARED > MAX_CYCLES) begin
        $display("scan_shift_tb: FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + COMPARED > cycles)
        cycles = length[chain] + COMPARED;
      state[chain] = 32'h9e3779b9 * (chain + 1) + 32'h1234567;
      sent[chain] = {MAX_CYCLES{1'b0}};
      received[chain] = {MAX_CYCLES{1'b0}};
      unknown[chain] = {MAX_CYCLES{1'b0}};
    end
    $display("scan_shift_tb: shifting %0d cycles", cycles);
    $fflush;

    // Sample every scan_out and drive the next bit while the clock is low
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
        unknown[chain][cycle] = (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1);
        next_bit(chain);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      if (cycle % 500 == 499)
      begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
        $fflush;
      end
    end

    // Compare each chain's output with its input one chain length earlier
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      unknowns = 0;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (unknown[chain][cycle])
          unknowns = unknowns + 1;
        else if (received[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ inverted[chain][0]))
          errors = errors + 1;
      end
      if (errors == 0 && unknowns == 0) begin
        $display("scan_shift_tb: chain %0d ok, %0d bits back after %0d cycles",
                 chain, cycles - length[chain], length[chain]);
      end else begin
        failed = failed + 1;
        $display("scan_shift_tb: chain %0d wrong, %0d wrong and %0d unknown bits of %0d",
                 chain, errors, unknowns, cycles - length[chain]);

        // Look for the pattern of any chain at any delay in the last bits
        found = 0;
        for (source = 0; source < CHAINS; source = source + 1) begin
          for (delay = 1; delay <= cycles - COMPARED; delay = delay + 1) begin
            match = 1'b1;
            for (cycle = cycles - COMPARED; cycle < cycles && match; cycle = cycle + 1)
              if (unknown[chain][cycle] ||
                  received[chain][cycle] !== (sent[source][cycle - delay] ^ inverted[chain][0]))
                match = 1'b0;
            if (match) begin
              found = 1;
              $display("scan_shift_tb: scan_out[%0d] gives back scan_in[%0d] after %0d cycles, expected scan_in[%0d] after %0d",
                       chain, source, delay, chain, length[chain]);
            end
          end
        end
        if (!found)
          $display("scan_shift_tb: scan_out[%0d] matches no scan input at any delay", chain);
      end
    end

    if (failed == 0)
      $display("scan_shift_tb: PASS %0d chains", CHAINS);
    else
      $display("scan_shift_tb: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
