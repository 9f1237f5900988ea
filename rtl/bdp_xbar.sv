// Spare read bus

module bdp_xbar #(
    parameter int BEAMS = 16,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4
) (
    input  logic                   clk,
    input  logic [BANKS-1:0][31:0] bank_spare_data,
    input  logic [2:0]             spare_bank,
    output logic [31:0]            spare_word
);

    // Register one select beside each bank's spare read register
    // spare_bank is known one edge before the bank's register takes the
    // word, so the bus across the band is an AND-OR of registers alone.
    logic [BANKS-1:0][31:0] bank_word;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic spare_select;

        always_ff @(posedge clk) begin
            spare_select <= spare_bank == 3'(bank);
        end

        assign bank_word[bank] = {32{spare_select}} & bank_spare_data[bank];
    end

    // Take the word of the bank that made the spare read
    always_comb begin
        spare_word = '0;
        for (int b = 0; b < BANKS; b++) begin
            spare_word = spare_word | bank_word[b];
        end
    end

endmodule
