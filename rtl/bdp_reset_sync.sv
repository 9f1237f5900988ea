// Reset synchronizer

module bdp_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset,
    output logic reset_next
);

    logic [STAGES-1:0] stage;

    // Sample the raw reset on a chain of plain flip-flops
    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_in_n};
    end

    // Take the port directly in test mode so that scan controls the reset
    assign reset = test_mode ? !reset_in_n : !stage[STAGES-1];

    // Give the reset of the coming cycle from the stage before the last.
    // The first stage can be metastable, so a chain of two stages gives its
    // last stage here instead.
    if (STAGES > 2) begin : g_next
        assign reset_next = test_mode ? !reset_in_n : !stage[STAGES-2];
    end else begin : g_last
        assign reset_next = reset;
    end

endmodule
