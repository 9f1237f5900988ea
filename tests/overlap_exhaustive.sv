// Beam overlap pair for the exhaustive test

module overlap_exhaustive (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        reset,
    input  logic [8:0]  dose_left,
    input  logic [8:0]  dose_center,
    input  logic [8:0]  dose_right,
    input  logic        coefficient_write,
    input  logic [26:0] coefficient_data,
    input  logic [3:0]  coefficient_strobe,
    output logic [18:0] overlap,
    output logic [18:0] base_overlap,
    output logic [9:0]  neighbor_sum,
    output logic [11:0] neighbor_triple,
    output logic [7:0]  beam_data,
    output logic [7:0]  base_beam_data,
    output logic [26:0] read_out,
    output logic [26:0] base_read_out,
    output logic [7:0]  coefficient_bits,
    output logic [7:0]  dose_bits
);

    // Beam under test
    bdp_beam #(
        .INDEX (0)
    ) u_beam (
        .clk                   (clk),
        .axil_clk              (axil_clk),
        .reset                 (reset),
        .scan_en               (1'b0),
        .dose_left             (dose_left),
        .dose_center           (dose_center),
        .dose_right            (dose_right),
        .output_valid          (1'b1),
        .output_clear          (1'b0),
        .beam_data             (beam_data),
        .coefficient_write     (coefficient_write),
        .coefficient_beam      (5'd0),
        .coefficient_data      (coefficient_data),
        .coefficient_strobe    (coefficient_strobe),
        .coefficient_read_beam (5'd0),
        .coefficient_read_in   (27'd0),
        .coefficient_read_out  (read_out)
    );

    // Beam of the base commit
    base_bdp_beam #(
        .INDEX (0)
    ) u_base_beam (
        .clk                   (clk),
        .axil_clk              (axil_clk),
        .reset                 (reset),
        .scan_en               (1'b0),
        .dose_left             (dose_left),
        .dose_center           (dose_center),
        .dose_right            (dose_right),
        .output_valid          (1'b1),
        .output_clear          (1'b0),
        .beam_data             (base_beam_data),
        .coefficient_write     (coefficient_write),
        .coefficient_beam      (5'd0),
        .coefficient_data      (coefficient_data),
        .coefficient_strobe    (coefficient_strobe),
        .coefficient_read_beam (5'd0),
        .coefficient_read_in   (27'd0),
        .coefficient_read_out  (base_read_out)
    );

    // Expose the stage registers
    assign overlap = u_beam.overlap;
    assign base_overlap = u_base_beam.overlap;
    assign neighbor_sum = u_beam.neighbor_sum;
    assign neighbor_triple = u_beam.neighbor_triple;

    // Take the widths of k and the doses
    assign coefficient_bits = 8'($bits(u_base_beam.k));
    assign dose_bits = 8'($bits(u_beam.dose_center));

endmodule
