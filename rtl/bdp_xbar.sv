// Read crossbar

module bdp_xbar #(
    parameter int BEAMS = 16,
    localparam int WINDOWS = BEAMS + 2,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4
) (
    input  logic [BANKS-1:0][31:0]         bank_read_data,
    input  logic [BANKS-1:0][31:0]         bank_spare_data,
    input  logic [2:0]                     spare_bank,

    input  logic [WINDOWS-1:0][1:0]        load,
    input  logic [WINDOWS-1:0][1:0][2:0]   load_source,

    output logic [WINDOWS-1:0][1:0]        window_load,
    output logic [WINDOWS-1:0][1:0][31:0]  window_word
);

    localparam bit SPLIT = (BANKS % 2) == 0;

    // Form the spare bus
    logic [31:0] spare_word;

    always_comb begin
        spare_word = '0;
        for (int b = 0; b < BANKS; b++) begin
            spare_word = spare_word | ({32{spare_bank == 3'(b)}} & bank_spare_data[b]);
        end
    end

    // Select each row slot's word as an AND-OR over its own sources only.
    // With an even bank count a slot sees half the banks, which keeps the
    // select one gate level shallower on the long bus.
    always_comb begin
        for (int w = 0; w < WINDOWS; w++) begin
            for (int s = 0; s < 2; s++) begin
                window_load[w][s] = load[w][s];
                window_word[w][s] = {32{load_source[w][s] == 3'(BANKS)}} & spare_word;
                for (int b = 0; b < BANKS; b++) begin
                    if (!SPLIT || (b % 2) == s) begin
                        window_word[w][s] = window_word[w][s]
                                          | ({32{load_source[w][s] == 3'(b)}} & bank_read_data[b]);
                    end
                end
            end
        end
    end

endmodule
