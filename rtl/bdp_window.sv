// Beam window

module bdp_window (
    input  logic             clk,
    input  logic             reset,

    input  logic             slot_valid,
    input  logic             slot_first,
    input  logic [2:0]       slot_pixel,
    input  logic             slot_boundary,
    input  logic             slot_restart,
    input  logic [4:0]       slot_fraction,
    input  logic             slot_lower,
    input  logic             slot_empty,

    input  logic [1:0]       window_load,
    input  logic [1:0][31:0] window_word,

    output logic [8:0]       dose,
    output logic             dose_valid,
    output logic             dose_first
);

    // Words of both row slots
    logic [1:0][31:0] current_word;
    logic [1:0][31:0] next_word;
    logic [1:0]       current_loaded;
    logic [1:0]       next_loaded;
    logic [4:0]       current_fraction;
    logic [4:0]       next_fraction;
    logic             current_lower;
    logic             next_lower;
    logic             current_empty;
    logic             next_empty;

    logic advance;
    logic restart;

    assign advance = slot_valid && slot_boundary;
    assign restart = slot_valid && slot_restart;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (window_load[s]) begin
                next_word[s] <= window_word[s];
            end
            if (advance) begin
                current_word[s] <= next_word[s];
            end
        end
        if (advance) begin
            current_fraction <= next_fraction;
            current_lower <= next_lower;
            next_fraction <= slot_fraction;
            next_lower <= slot_lower;
        end
    end

    // Track which words hold data, a load at the same edge winning over a restart
    always_ff @(posedge clk) begin
        if (reset) begin
            current_loaded <= '0;
            next_loaded <= '0;
            current_empty <= 1'b1;
            next_empty <= 1'b1;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (window_load[s]) begin
                    next_loaded[s] <= 1'b1;
                end else if (advance || restart) begin
                    next_loaded[s] <= 1'b0;
                end
                if (restart) begin
                    current_loaded[s] <= 1'b0;
                end else if (advance) begin
                    current_loaded[s] <= next_loaded[s];
                end
            end
            if (advance) begin
                current_empty <= next_empty;
                next_empty <= slot_empty;
            end
        end
    end

    // Select the pixels, from the next word at a boundary
    logic [1:0][31:0] shown_word;
    logic [1:0][3:0]  pixel;
    logic             shown_ok;
    logic [4:0]       fraction;
    logic             lower;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            shown_word[s] = slot_boundary ? next_word[s] : current_word[s];
            pixel[s] = shown_word[s][4 * slot_pixel +: 4];
        end
        if (slot_boundary) begin
            shown_ok = &next_loaded && !next_empty;
            fraction = next_fraction;
            lower = next_lower;
        end else begin
            shown_ok = &current_loaded && !current_empty;
            fraction = current_fraction;
            lower = current_lower;
        end
        shown_ok = shown_ok && slot_valid && !slot_restart;
    end

    logic [3:0] pixel_low;
    logic [3:0] pixel_high;
    logic [4:0] fraction_1;
    logic       valid_1;
    logic       first_1;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
        end else begin
            valid_1 <= slot_valid;
            first_1 <= slot_valid && slot_first;
        end
        if (shown_ok) begin
            pixel_low <= lower ? pixel[1] : pixel[0];
            pixel_high <= lower ? pixel[0] : pixel[1];
        end else begin
            pixel_low <= '0;
            pixel_high <= '0;
        end
        fraction_1 <= fraction;
    end

    // Interpolate between the two rows
    logic [5:0] weight_low;
    logic [8:0] dose_next;

    assign weight_low = 6'd32 - {1'b0, fraction_1};
    assign dose_next = {5'd0, pixel_low} * {3'd0, weight_low} + {5'd0, pixel_high} * {4'd0, fraction_1};

    always_ff @(posedge clk) begin
        if (reset) begin
            dose <= '0;
            dose_valid <= 1'b0;
            dose_first <= 1'b0;
        end else begin
            dose <= dose_next;
            dose_valid <= valid_1;
            dose_first <= first_1;
        end
    end

endmodule
