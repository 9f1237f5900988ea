// Write announcement fault for the register reset test

module write_due_fault;

    // Hold ready_seen high, so that the announcement also fills the first clk cycle of every write
    initial force register_reset_tb.dut.u_regs.ready_seen = 1'b1;

endmodule

bind register_reset_tb write_due_fault fault ();
