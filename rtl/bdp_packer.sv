// Column packer

module bdp_packer #(
    parameter int ROWS = 24,
    parameter int BANKS = 6
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    input  logic                    column_valid,
    input  logic                    column_first,
    input  logic [4*ROWS-1:0]       column_data,
    input  logic [9:0]              column_number,

    output logic [127:0]            word_line_start,

    output logic [BANKS-1:0]        bank_write_enable,
    output logic [BANKS-1:0][8:0]   bank_write_address,
    output logic [BANKS-1:0][31:0]  bank_write_data
);

    // A drain entry holds the words of one cycle, one for every other bank
    localparam int SLOTS = (BANKS + 1) / 2;

    logic [ROWS-1:0][31:0]          row_word;
    logic [ROWS-1:0][31:0]          complete;
    logic                           load;
    logic                           load_clk;
    logic [7:0][SLOTS-1:0][31:0]    entry;
    logic                           drain_active;
    logic [2:0]                     drain_phase;
    logic [6:0]                     drain_word;
    logic [BANKS-1:0]               write_next;

    // Write each pixel into its nibble of the row word
    for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
        logic                  nibble_clk;
        logic [ROWS-1:0][3:0]  pixels;

        bdp_clock_gate u_gate (
            .clk         (clk),
            .enable      (column_valid && column_number[2:0] == 3'(nibble)),
            .test_enable (scan_en),
            .gated_clk   (nibble_clk)
        );

        always_ff @(posedge nibble_clk) begin
            for (int row = 0; row < ROWS; row++) begin
                pixels[row] <= column_data[4*row +: 4];
            end
        end

        for (genvar row = 0; row < ROWS; row++) begin : g_row
            assign row_word[row][4*nibble +: 4] = pixels[row];
        end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_complete
        assign complete[row] = {column_data[4*row +: 4], row_word[row][27:0]};
    end

    assign load = column_valid && column_number[2:0] == 3'd7;

    bdp_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    // Keep the low nibbles that the next word overwrites before their drain cycle
    // Drain cycle j serves banks of parity j mod 2, rows bank + BANKS * (j div 2).
    // It samples at most j columns after the load, so nibbles j to 7 of its row
    // words are still intact and only nibbles 0 to j - 1 need a copy.
    for (genvar phase = 0; phase < 8; phase++) begin : g_entry
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            localparam int BANK = 2 * slot + phase % 2;
            localparam int ROW = BANK + BANKS * (phase / 2);

            if (BANK < BANKS && ROW < ROWS && phase > 0) begin : g_kept
                logic [4*phase-1:0] kept;

                always_ff @(posedge load_clk) begin
                    kept <= complete[ROW][4*phase-1:0];
                end

                assign entry[phase][slot] = {row_word[ROW][31:4*phase], kept};
            end else if (BANK < BANKS && ROW < ROWS) begin : g_direct
                assign entry[phase][slot] = row_word[ROW];
            end else begin : g_unused
                assign entry[phase][slot] = 32'd0;
            end
        end
    end

    always_ff @(posedge load_clk) begin
        drain_word <= column_number[9:3];
    end

    // Count the eight drain cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_active <= 1'b0;
            drain_phase <= 3'd0;
        end else if (load) begin
            drain_active <= 1'b1;
            drain_phase <= 3'd0;
        end else if (drain_active) begin
            drain_active <= drain_phase != 3'd7;
            drain_phase <= drain_phase + 3'd1;
        end
    end

    // Announce each bank's write one cycle ahead
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic [3:0] row_present;

        for (genvar half = 0; half < 4; half++) begin : g_half
            assign row_present[half] = bank + BANKS * half < ROWS;
        end

        assign write_next[bank] = drain_active
                               && drain_phase[0] == 1'(bank % 2)
                               && row_present[drain_phase[2:1]];

        always_ff @(posedge clk) begin
            if (reset) begin
                bank_write_enable[bank] <= 1'b0;
            end else begin
                bank_write_enable[bank] <= write_next[bank];
            end
        end

        // The data register loads every cycle and only its own phases are written
        always_ff @(posedge clk) begin
            bank_write_address[bank] <= {drain_phase[2:1], drain_word};
            bank_write_data[bank] <= entry[drain_phase][bank / 2];
        end
    end

    // Mark the words that hold a line start
    for (genvar word = 0; word < 128; word++) begin : g_word
        always_ff @(posedge clk) begin
            if (reset) begin
                word_line_start[word] <= 1'b0;
            end else if (column_valid && column_number[9:3] == word) begin
                word_line_start[word] <= column_first || (column_number[2:0] != 3'd0 && word_line_start[word]);
            end
        end
    end

endmodule
