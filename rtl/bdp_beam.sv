// Beam correction

module bdp_beam #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [8:0]  dose_left,
    input  logic [8:0]  dose_center,
    input  logic [8:0]  dose_right,
    input  logic        output_valid,
    input  logic        output_clear,
    output logic [7:0]  beam_data,

    input  logic        coefficient_write,
    input  logic [4:0]  coefficient_beam,
    input  logic [26:0] coefficient_data,
    input  logic [3:0]  coefficient_strobe,
    input  logic [4:0]  coefficient_read_beam,
    input  logic [26:0] coefficient_read_in,
    output logic [26:0] coefficient_read_out
);

    localparam logic [26:0] DEFAULT = {9'd0, 10'd256, 8'd0};

    logic               selected;
    logic               coefficient_clk;
    logic [26:0]        coefficient;
    logic [26:0]        merged;
    logic [7:0]         k;
    logic [9:0]         gain;
    logic signed [8:0]  level;

    // Coefficient register
    assign selected = coefficient_write && coefficient_beam == 5'(INDEX);

    bdp_clock_gate u_coefficient_gate (
        .clk         (axil_clk),
        .enable      (selected || reset),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
    );

    for (genvar bit_index = 0; bit_index < 27; bit_index++) begin : g_merge
        assign merged[bit_index] = coefficient_strobe[bit_index / 8] ? coefficient_data[bit_index] : coefficient[bit_index];
    end

    always_ff @(posedge coefficient_clk) begin
        coefficient <= reset ? DEFAULT : merged;
    end

    // Pass the addressed beam's word down the read chain
    assign coefficient_read_out = coefficient_read_beam == 5'(INDEX) ? coefficient : coefficient_read_in;

    assign k = coefficient[7:0];
    assign gain = coefficient[17:8];
    assign level = coefficient[26:18];

    // Stage 3, neighbor sum
    logic [9:0] neighbor_sum;
    logic [8:0] center;

    always_ff @(posedge clk) begin
        neighbor_sum <= {1'b0, dose_left} + {1'b0, dose_right};
        center <= dose_center;
    end

    // Stage 4, overlap
    logic signed [18:0] overlap;
    logic [17:0]        crosstalk;

    assign crosstalk = k * neighbor_sum;

    always_ff @(posedge clk) begin
        overlap <= $signed({2'b00, center, 8'd0}) - $signed({1'b0, crosstalk});
    end

    // Stage 5, gain as two partial products
    logic signed [23:0] product_low;
    logic signed [23:0] product_high;

    always_ff @(posedge clk) begin
        product_low <= overlap * $signed({1'b0, gain[4:0]});
        product_high <= overlap * $signed({1'b0, gain[9:5]});
    end

    // Stage 6, sum with level and rounding, then saturate
    logic signed [29:0] level_term;
    logic signed [29:0] sum;
    logic signed [12:0] quotient;
    logic [7:0]         saturated;

    assign level_term = {{4{level[8]}}, level, 1'b1, 16'd0};
    assign sum = 30'(product_low) + (30'(product_high) <<< 5) + level_term;
    assign quotient = sum[29:17];

    always_comb begin
        if (quotient < 0) begin
            saturated = 8'd0;
        end else if (quotient > 255) begin
            saturated = 8'd255;
        end else begin
            saturated = quotient[7:0];
        end
    end

    // Drive the pins from the output register, cleared for a core reset
    always_ff @(posedge clk) begin
        if (output_clear) begin
            beam_data <= 8'd0;
        end else begin
            beam_data <= output_valid ? saturated : 8'd0;
        end
    end

endmodule
