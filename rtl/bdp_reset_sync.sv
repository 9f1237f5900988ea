// Reset synchronizer

module bdp_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset
);

    logic [1:0] stage;

    // Sample the raw reset on two plain flip-flops
    always_ff @(posedge clk) begin
        stage <= {stage[0], reset_in_n};
    end

    // Take the port directly in test mode so that scan controls the reset
    assign reset = test_mode ? !reset_in_n : !stage[1];

endmodule
