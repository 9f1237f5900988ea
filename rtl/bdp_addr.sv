// Address unit

module bdp_addr #(
    parameter int BEAMS = 16,
    localparam int WINDOWS = BEAMS + 2,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4
) (
    input  logic                          clk,
    input  logic                          reset,

    input  logic                          column_valid,
    input  logic                          column_first,
    input  logic [9:0]                    column_number,
    input  logic [10:0]                   column_written,
    input  logic [127:0]                  word_line_start,

    input  logic [WINDOWS-1:0][9:0]       delay,
    input  logic [WINDOWS-1:0][7:0]       offset,
    input  logic [63:0][7:0]              bow,
    input  logic [3:0]                    bow_shift,

    output logic [WINDOWS-1:0][1:0]       request_valid,
    output logic [WINDOWS-1:0][1:0][2:0]  request_bank,
    output logic [WINDOWS-1:0][1:0][8:0]  request_address,
    output logic [WINDOWS-1:0]            request_cancel,

    output logic                          slot_valid,
    output logic                          slot_first,
    output logic [WINDOWS-1:0][2:0]       slot_pixel,
    output logic [WINDOWS-1:0]            slot_boundary,
    output logic [WINDOWS-1:0]            slot_restart,
    output logic [WINDOWS-1:0][4:0]       slot_fraction,
    output logic [WINDOWS-1:0]            slot_lower,
    output logic [WINDOWS-1:0]            slot_empty,

    output logic                          range_event
);

    localparam bit SPLIT = (BANKS % 2) == 0;

    function automatic logic [1:0] row_block(input logic [4:0] row);
        if (row >= 5'(3 * BANKS)) begin
            return 2'd3;
        end else if (row >= 5'(2 * BANKS)) begin
            return 2'd2;
        end else if (row >= 5'(BANKS)) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    function automatic logic [2:0] row_bank(input logic [4:0] row);
        return 3'(row - 5'(BANKS) * 5'(row_block(row)));
    endfunction

    // Select one bow entry through a tree of 2:1 multiplexers
    function automatic logic [7:0] bow_entry(input logic [63:0][7:0] table_in, input logic [5:0] index);
        logic [63:0][7:0] level;
        level = table_in;
        for (int stage = 0; stage < 6; stage++) begin
            for (int i = 0; i < (32 >> stage); i++) begin
                level[i] = index[stage] ? level[2 * i + 1] : level[2 * i];
            end
        end
        return level[0];
    endfunction

    // Select one line-start flag the same way
    function automatic logic line_start_flag(input logic [127:0] flags, input logic [6:0] index);
        logic [127:0] level;
        level = flags;
        for (int stage = 0; stage < 7; stage++) begin
            for (int i = 0; i < (64 >> stage); i++) begin
                level[i] = index[stage] ? level[2 * i + 1] : level[2 * i];
            end
        end
        return level[0];
    endfunction

    // Carry the column down the pipeline
    logic [10:1] valid_pipe;
    logic [10:1] first_pipe;
    logic [9:0]  number_1;
    logic [9:0]  number_2;
    logic [9:0]  number_3;
    logic [10:4][2:0] phase_pipe;
    logic [10:0] written_1;
    logic [10:0] written_2;
    logic [10:0] written_3;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[9:1], column_valid};
            first_pipe <= {first_pipe[9:1], column_valid && column_first};
        end
    end

    always_ff @(posedge clk) begin
        number_1 <= column_number;
        number_2 <= number_1;
        number_3 <= number_2;
        phase_pipe <= {phase_pipe[9:4], number_3[2:0]};
        written_1 <= column_written;
        written_2 <= written_1;
        written_3 <= written_2;
    end

    // Sample the registers at every edge, so that a line starting at the edge of
    // a register write still takes the old value.
    logic [WINDOWS-1:0][9:0] delay_sample;
    logic [WINDOWS-1:0][7:0] offset_sample;
    logic [3:0]              shift_sample;

    always_ff @(posedge clk) begin
        delay_sample <= delay;
        offset_sample <= offset;
        if (bow_shift < 4'd3) begin
            shift_sample <= 4'd0;
        end else if (bow_shift > 4'd12) begin
            shift_sample <= 4'd9;
        end else begin
            shift_sample <= bow_shift - 4'd3;
        end
    end

    // Copy the line's settings at its first column
    logic [WINDOWS-1:0][9:0] delay_line;
    logic [WINDOWS-1:0][7:0] offset_line;
    logic [3:0]              shift_line;
    logic [3:0]              shift_late;

    always_ff @(posedge clk) begin
        if (column_valid && column_first) begin
            delay_line <= delay_sample;
            offset_line <= offset_sample;
            shift_line <= shift_sample;
        end
        if (first_pipe[4]) begin
            shift_late <= shift_line;
        end
    end

    logic [WINDOWS-1:0] window_go;
    logic [WINDOWS-1:0] window_out_of_range;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window

        // Hand the line's settings on at the stage that uses them
        logic [9:0] delay_late;
        logic [7:0] offset_late;
        logic [2:0] phase_delay;
        logic [10:3] restart_pipe;

        always_ff @(posedge clk) begin
            if (reset) begin
                delay_late <= '0;
            end else if (first_pipe[2]) begin
                delay_late <= delay_line[w];
            end
        end

        always_ff @(posedge clk) begin
            if (first_pipe[6]) begin
                offset_late <= offset_line[w];
            end
            if (first_pipe[9]) begin
                phase_delay <= delay_late[2:0];
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                restart_pipe <= '0;
            end else begin
                restart_pipe <= {restart_pipe[9:3], first_pipe[2] && delay_line[w] != delay_late};
            end
        end

        // Find the shown column and the next word
        logic [9:0]  shown;
        logic        boundary_4;
        logic [6:0]  word_4;
        logic        written_4;

        assign shown = number_3 - 10'd16 - delay_late;

        always_ff @(posedge clk) begin
            if (reset) begin
                boundary_4 <= 1'b0;
            end else begin
                boundary_4 <= valid_pipe[3] && shown[2:0] == 3'd0;
            end
            word_4 <= shown[9:3] + 7'd1;
            written_4 <= written_3 >= {1'b0, delay_late} + 11'd8;
        end

        // Look up the line start of the next word
        logic       boundary_5;
        logic       line_start_5;
        logic [6:0] word_5;
        logic       written_5;

        always_ff @(posedge clk) begin
            if (reset) begin
                boundary_5 <= 1'b0;
            end else begin
                boundary_5 <= boundary_4;
            end
            line_start_5 <= line_start_flag(word_line_start, word_4);
            word_5 <= word_4;
            written_5 <= written_4;
        end

        // Follow the bow position and the restart state
        logic        waiting;
        logic        waiting_next;
        logic        go_next;
        logic [14:0] position;
        logic [14:0] position_next;
        logic [5:0]  index_next;
        logic        go_6;
        logic [5:0]  index_6;
        logic [6:0]  word_6;

        always_comb begin
            waiting_next = waiting || restart_pipe[5];
            go_next = 1'b0;
            position_next = position;
            if (boundary_5) begin
                go_next = written_5 && (!waiting_next || line_start_5);
                if (line_start_5 && written_5) begin
                    waiting_next = 1'b0;
                end
                if (line_start_5) begin
                    position_next = '0;
                end else begin
                    position_next = position + 15'd1;
                end
            end
            index_next = 6'(position_next >> shift_late);
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                waiting <= 1'b1;
                position <= '0;
                go_6 <= 1'b0;
            end else begin
                waiting <= waiting_next;
                position <= position_next;
                go_6 <= go_next;
            end
            index_6 <= index_next;
            word_6 <= word_5;
        end

        // Read the bow entry one edge before the request
        logic       go_7;
        logic [7:0] bow_7;
        logic [6:0] word_7;

        always_ff @(posedge clk) begin
            if (reset) begin
                go_7 <= 1'b0;
            end else begin
                go_7 <= go_6;
            end
            bow_7 <= bow_entry(bow, index_6);
            word_7 <= word_6;
        end

        // Place the window across the rows
        logic [8:0] shift;
        logic [6:0] lower_row;
        logic       in_range;
        logic [4:0] row_0;
        logic [4:0] row_1;
        logic [1:0][4:0] slot_row;
        logic       lower_slot;

        assign shift = {offset_late[7], offset_late} + {bow_7[7], bow_7};
        assign lower_row = 7'(w + 3) + {{3{shift[8]}}, shift[8:5]};
        assign in_range = !lower_row[6] && lower_row <= 7'(ROWS - 2);
        assign row_0 = lower_row[4:0];
        assign row_1 = row_0 + 5'd1;

        if (SPLIT) begin : g_split
            assign lower_slot = row_0[0];
            assign slot_row[0] = row_0[0] ? row_1 : row_0;
            assign slot_row[1] = row_0[0] ? row_0 : row_1;
        end else begin : g_ordered
            assign lower_slot = 1'b0;
            assign slot_row[0] = row_0;
            assign slot_row[1] = row_1;
        end

        assign window_go[w] = go_7;
        assign window_out_of_range[w] = !in_range;

        // Drive the requests
        always_ff @(posedge clk) begin
            if (reset) begin
                request_valid[w] <= '0;
                request_cancel[w] <= 1'b0;
            end else begin
                request_valid[w] <= {2{go_7 && in_range}};
                request_cancel[w] <= restart_pipe[7];
            end
            for (int s = 0; s < 2; s++) begin
                request_bank[w][s] <= row_bank(slot_row[s]);
                request_address[w][s] <= {row_block(slot_row[s]), word_7};
            end
        end

        // Carry the next word's placement to stage 0
        logic [10:8][4:0] fraction_pipe;
        logic [10:8]      lower_pipe;
        logic [10:8]      empty_pipe;

        always_ff @(posedge clk) begin
            if (reset) begin
                empty_pipe <= '1;
            end else begin
                empty_pipe <= {empty_pipe[9:8], !(go_7 && in_range)};
            end
            fraction_pipe <= {fraction_pipe[9:8], shift[4:0]};
            lower_pipe <= {lower_pipe[9:8], lower_slot};
        end

        // Present the column at stage 0
        logic [2:0] pixel;

        assign pixel = phase_pipe[10] - phase_delay;

        always_ff @(posedge clk) begin
            if (reset) begin
                slot_boundary[w] <= 1'b0;
                slot_restart[w] <= 1'b0;
                slot_empty[w] <= 1'b1;
            end else begin
                slot_boundary[w] <= valid_pipe[10] && pixel == 3'd0;
                slot_restart[w] <= restart_pipe[10];
                slot_empty[w] <= empty_pipe[10];
            end
            slot_pixel[w] <= pixel;
            slot_fraction[w] <= fraction_pipe[10];
            slot_lower[w] <= lower_pipe[10];
        end

    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
            slot_first <= 1'b0;
            range_event <= 1'b0;
        end else begin
            slot_valid <= valid_pipe[10];
            slot_first <= first_pipe[10];
            range_event <= |(window_go & window_out_of_range);
        end
    end

endmodule
