// Spare read bus

module bdp_xbar #(
    parameter int BEAMS = 16,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic [BANKS-1:0]       bank_spare_pending,
    input  logic [BANKS-1:0][31:0] bank_spare_data,
    output logic [31:0]            spare_word
);

    // Merge the gated port 0 words
    // Only the bank that made the spare read passes its word, so an OR
    // selects it.
    logic        spare_capture;
    logic [31:0] merged_word;

    always_comb begin
        spare_capture = |bank_spare_pending;
        merged_word = '0;
        for (int b = 0; b < BANKS; b++) begin
            merged_word = merged_word | bank_spare_data[b];
        end
    end

    // Capture the spare read register
    logic spare_clk;

    bdp_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_capture),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_word <= merged_word;
    end

endmodule
