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
    logic [26:0]        loaded;
    logic [3:0][2:0]    digit_select;
    logic [1:0][2:0][2:0] gain_select;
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

    assign loaded = reset ? DEFAULT : merged;

    // Decode k's radix-4 digits as it is loaded
    // Each digit of k (bits 7:0) is kept beside the coefficient as a one-hot
    // select of 1, 2 or 3 times the neighbor sum, all clear for 0. Both load at
    // the same edge, so a write reaches the overlap stage with k itself.
    always_ff @(posedge coefficient_clk) begin
        coefficient <= loaded;
        for (int digit = 0; digit < 4; digit++) begin
            digit_select[digit] <= {loaded[2*digit +: 2] == 2'd3, loaded[2*digit +: 2] == 2'd2,
                                    loaded[2*digit +: 2] == 2'd1};
        end
    end

    // Recode each half of the gain as it is loaded
    // Each 5-bit half of the gain (bits 17:8) is kept as three radix-4 Booth
    // digits of -2 to 2, each a select of negate, one and two times the
    // overlap. They load with the gain, so a write reaches the gain stage at
    // the same edge as before.
    always_ff @(posedge coefficient_clk) begin
        for (int half = 0; half < 2; half++) begin
            logic [6:0] bits;
            bits = {2'b00, loaded[8 + 5 * half +: 5]};
            for (int digit = 0; digit < 3; digit++) begin
                logic [2:0] group;
                group = digit == 0 ? {bits[1:0], 1'b0} : bits[2 * digit - 1 +: 3];
                gain_select[half][digit] <= {group[2] && !(group[1] && group[0]),
                                             (group[2] && !group[1] && !group[0]) || (!group[2] && group[1] && group[0]),
                                             group[1] ^ group[0]};
            end
        end
    end

    // Pass the addressed beam's word down the read chain
    assign coefficient_read_out = coefficient_read_beam == 5'(INDEX) ? coefficient : coefficient_read_in;

    assign level = coefficient[26:18];

    // Stage 3, neighbor sum and its triple
    logic [9:0]  neighbor_sum;
    logic [11:0] neighbor_triple;
    logic [8:0]  center;

    always_ff @(posedge clk) begin
        neighbor_sum <= {1'b0, dose_left} + {1'b0, dose_right};
        neighbor_triple <= {3'b000, dose_left} + {3'b000, dose_right}
                         + {2'b00, dose_left, 1'b0} + {2'b00, dose_right, 1'b0};
        center <= dose_center;
    end

    // Stage 4, overlap
    // The center less k times the sum is one carry-save sum of the center and
    // the complements of the four digits' partial products, then one adder.
    // The four carry-in ones of the complements fill the center's low bits.
    logic [3:0][11:0]  partial;
    logic [4:0][18:0]  operand;
    logic [1:0][18:0]  first_level;
    logic [1:0][18:0]  second_level;
    logic [1:0][18:0]  third_level;
    logic signed [18:0] overlap;

    function automatic logic [1:0][18:0] carry_save(input logic [18:0] a, input logic [18:0] b,
                                                    input logic [18:0] c);
        return {19'((a & b | a & c | b & c) << 1), a ^ b ^ c};
    endfunction

    // Select the partial products
    always_comb begin
        for (int digit = 0; digit < 4; digit++) begin
            partial[digit] = {12{digit_select[digit][0]}} & {2'b00, neighbor_sum}
                           | {12{digit_select[digit][1]}} & {1'b0, neighbor_sum, 1'b0}
                           | {12{digit_select[digit][2]}} & neighbor_triple;
        end
    end

    // Reduce five operands to two
    always_comb begin
        operand[0] = {2'b00, center, 8'd4};
        for (int digit = 0; digit < 4; digit++) begin
            operand[digit + 1] = ~(19'(partial[digit]) << (2 * digit));
        end
        first_level = carry_save(operand[0], operand[1], operand[2]);
        second_level = carry_save(first_level[0], first_level[1], operand[3]);
        third_level = carry_save(second_level[0], second_level[1], operand[4]);
    end

    always_ff @(posedge clk) begin
        overlap <= $signed(third_level[0] + third_level[1]);
    end

    // Stage 5, gain as two partial products
    // Each half is the sum of three Booth rows. A negated row is the
    // complement of its multiple, and its carry-in one goes into the empty
    // low bits of the next row, so one carry-save level and one adder give
    // the product in every bit.
    logic signed [23:0] product_low;
    logic signed [23:0] product_high;
    logic [1:0][23:0]   product_next;

    always_comb begin
        logic [23:0] single;
        logic [23:0] double;
        single = {{5{overlap[18]}}, overlap};
        double = single << 1;
        for (int half = 0; half < 2; half++) begin
            logic [2:0][23:0] row;
            logic [2:0][23:0] term;
            logic [1:0][23:0] reduced;
            for (int digit = 0; digit < 3; digit++) begin
                row[digit] = {24{gain_select[half][digit][0]}} & single
                           | {24{gain_select[half][digit][1]}} & double;
                row[digit] = row[digit] ^ {24{gain_select[half][digit][2]}};
            end
            term[0] = row[0];
            term[1] = (row[1] << 2) | 24'(gain_select[half][0][2]);
            term[2] = (row[2] << 4) | (24'(gain_select[half][1][2]) << 2);
            reduced = {24'((term[0] & term[1] | term[0] & term[2] | term[1] & term[2]) << 1),
                       term[0] ^ term[1] ^ term[2]};
            product_next[half] = reduced[0] + reduced[1];
        end
    end

    always_ff @(posedge clk) begin
        product_low <= product_next[0];
        product_high <= product_next[1];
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
