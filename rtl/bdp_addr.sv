// Address unit

module bdp_addr #(
    parameter int BEAMS = 16,
    localparam int WINDOWS = BEAMS + 2,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4,
    localparam int STEPS = 6,
    localparam int LANES = (WINDOWS + STEPS - 1) / STEPS
) (
    input  logic                          clk,
    input  logic                          reset,

    input  logic                          enable,
    input  logic                          s_axis_tvalid,
    input  logic                          s_axis_tuser,
    input  logic [127:0]                  word_line_start,

    input  logic [WINDOWS-1:0][9:0]       delay,
    input  logic [WINDOWS-1:0][7:0]       offset,
    input  logic [63:0][7:0]              bow,
    input  logic [15:0]                   bow_load_group,
    input  logic [3:0]                    bow_load_strobe,
    input  logic [31:0]                   bow_load_value,
    input  logic [3:0]                    bow_shift,

    output logic [WINDOWS-1:0][1:0]       request_valid,
    output logic [WINDOWS-1:0][1:0][2:0]  request_bank,
    output logic [WINDOWS-1:0][1:0][8:0]  request_address,
    output logic [WINDOWS-1:0]            request_cancel,

    output logic                          track_valid,
    output logic [2:0]                    track_phase,
    output logic                          phase_load,
    output logic                          pixel_valid,
    output logic                          pixel_first,
    output logic [2:0]                    pixel_phase,
    output logic                          slot_valid,
    output logic                          slot_first,
    output logic [WINDOWS-1:0][2:0]       line_phase,
    output logic [WINDOWS-1:0]            line_restart,

    output logic [LANES-1:0]              lane_valid,
    output logic [LANES-1:0][2:0]         lane_step,
    output logic [LANES-1:0][4:0]         lane_fraction,
    output logic [LANES-1:0]              lane_lower,
    output logic [LANES-1:0]              lane_go,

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

    // Bank and block of each row slot for every lower row, as a constant table
    typedef struct packed {
        logic [1:0][2:0] bank;
        logic [1:0][1:0] block;
    } placement_t;

    function automatic placement_t [31:0] placement_table();
        placement_t [31:0] table_out;
        for (int row = 0; row < 32; row++) begin
            logic [1:0][4:0] slot;
            slot[0] = 5'(row);
            slot[1] = 5'(row + 1);
            if (SPLIT && row % 2 == 1) begin
                slot[0] = 5'(row + 1);
                slot[1] = 5'(row);
            end
            for (int s = 0; s < 2; s++) begin
                table_out[row].bank[s] = row_bank(slot[s]);
                table_out[row].block[s] = row_block(slot[s]);
            end
        end
        return table_out;
    endfunction

    localparam placement_t [31:0] PLACEMENT = placement_table();

    // Select one bow entry through a tree of 2:1 multiplexers
    function automatic logic [7:0] bow_entry_at(input logic [63:0][7:0] table_in, input logic [5:0] index);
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
    function automatic logic line_start_at(input logic [127:0] flags, input logic [6:0] index);
        logic [127:0] level;
        level = flags;
        for (int stage = 0; stage < 7; stage++) begin
            for (int i = 0; i < (64 >> stage); i++) begin
                level[i] = index[stage] ? level[2 * i + 1] : level[2 * i];
            end
        end
        return level[0];
    endfunction

    // Own copy of the stream input's state
    // The lanes need the column flags in the cycle that the stream input
    // registers them, and the stream input sits at the top of the notch's
    // edge. This copy takes the same port inputs and is placed here. Synthesis
    // keeps it apart from the stream input's by name.
    logic       column_valid;
    logic       column_first;
    logic [9:0] column_number;

    bdp_stream_state u_stream_state (
        .clk           (clk),
        .reset         (reset),
        .enable        (enable),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .ready         (),
        .write         (),
        .column_valid  (column_valid),
        .column_first  (column_first),
        .column_number (column_number)
    );

    // Column pipeline
    logic        line_start;
    logic [10:1] valid_pipe;
    logic [10:1] first_pipe;
    logic [10:1][2:0] phase_pipe;

    assign line_start = column_valid && column_first;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_pipe <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[9:1], column_valid};
            first_pipe <= {first_pipe[9:1], line_start};
        end
        phase_pipe <= {phase_pipe[9:1], column_number[2:0]};
    end

    // Send the column to the windows at t+1, t+9 and t+10
    assign track_valid = valid_pipe[1];
    assign track_phase = phase_pipe[1];
    assign phase_load = first_pipe[9];
    assign pixel_valid = valid_pipe[10];
    assign pixel_first = first_pipe[10];
    assign pixel_phase = phase_pipe[10];

    // Sample the registers at every edge, so that a line starting at the edge of
    // a register write still takes the old value.
    logic [WINDOWS-1:0][9:0] delay_sample;
    logic [WINDOWS-1:0][7:0] offset_sample;
    logic [3:0]              shift_clamped;
    logic [3:0]              shift_sample;

    always_comb begin
        if (bow_shift < 4'd3) begin
            shift_clamped = 4'd0;
        end else if (bow_shift > 4'd12) begin
            shift_clamped = 4'd9;
        end else begin
            shift_clamped = bow_shift - 4'd3;
        end
    end

    always_ff @(posedge clk) begin
        delay_sample <= delay;
        offset_sample <= offset;
        shift_sample <= shift_clamped;
    end

    // Copy the line's settings at its first column
    logic [WINDOWS-1:0][9:0] delay_active;
    logic [WINDOWS-1:0][9:0] delay_active_next;
    logic [WINDOWS-1:0][7:0] offset_line;
    logic [3:0]              shift_line;
    logic [3:0]              shift_line_next;
    logic [3:0]              shift_now;

    always_ff @(posedge clk) begin
        if (reset) begin
            delay_active <= '0;
        end else if (line_start) begin
            delay_active <= delay_sample;
        end
        if (line_start) begin
            offset_line <= offset_sample;
            shift_line <= shift_sample;
        end
    end

    // Name the active delays of the next cycle for the lanes' look-ahead
    assign delay_active_next = reset ? '0 : line_start ? delay_sample : delay_active;

    assign shift_now = column_first ? shift_sample : shift_line;
    assign shift_line_next = line_start ? shift_sample : shift_line;

    // Lookup rotation
    logic [2:0] step;

    always_ff @(posedge clk) begin
        if (reset || step == 3'(STEPS - 1)) begin
            step <= '0;
        end else begin
            step <= step + 3'd1;
        end
    end

    // Per-window state seen by the lanes
    logic [WINDOWS-1:0]       boundary_now;
    logic [WINDOWS-1:0][5:0]  boundary_age;
    logic [WINDOWS-1:0][6:0]  column_word;
    logic [WINDOWS-1:0][6:0]  delay_word;
    logic [WINDOWS-1:0][3:0]  shift_use;
    logic [WINDOWS-1:0][10:0] base_use;
    logic [WINDOWS-1:0][14:0] position;
    logic [WINDOWS-1:0]       waiting;
    logic [WINDOWS-1:0]       restart_now;
    logic [WINDOWS-1:0]       restart_pending;

    // Lane results written back to the windows
    logic [LANES-1:0]               write_valid;
    logic [LANES-1:0][2:0]          write_step;
    logic [LANES-1:0][1:0][2:0]     write_bank;
    logic [LANES-1:0][1:0][1:0]     write_block;
    logic [LANES-1:0][6:0]          write_word;
    logic [LANES-1:0][4:0]          write_fraction;
    logic [LANES-1:0]               write_lower;
    logic [LANES-1:0]               write_go;
    logic [LANES-1:0]               write_range;
    logic [LANES-1:0][14:0]         write_position;
    logic [LANES-1:0]               write_waiting;
    logic [LANES-1:0]               lane_consume;

    logic [WINDOWS-1:0] window_range;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
        localparam int LANE = w % LANES;
        localparam int SLOT = w / LANES;

        // Find the boundary at the stream register, with the new delay on a first column
        logic [9:3] delay_now;
        logic [7:1] boundary_pipe;

        // Select the line's delay with column_first alone where column_valid
        // already qualifies the result. The line_start net carries the wide
        // register loads, so these selects would otherwise wait for its buffers.
        logic match_sample;
        logic match_active;

        assign delay_now = line_start ? delay_sample[w][9:3] : delay_active[w][9:3];
        assign match_sample = column_number[2:0] == delay_sample[w][2:0];
        assign match_active = column_number[2:0] == delay_active[w][2:0];
        assign boundary_now[w] = column_valid && (column_first ? match_sample : match_active);
        assign restart_now[w] = line_start && delay_sample[w] != delay_active[w];
        assign boundary_age[w] = {boundary_pipe[5:1], boundary_now[w]};

        // Drop the older boundaries of a visit that serves a younger one.
        // They were never looked up, and their requests at t+7 would carry
        // the younger boundary's word before the packer has written it.
        logic [5:0] older;
        logic [5:1] skipped;

        assign older = boundary_age[w] & (boundary_age[w] - 6'd1);
        assign skipped = step == 3'(SLOT) ? older[5:1] : '0;

        always_ff @(posedge clk) begin
            if (reset) begin
                boundary_pipe <= '0;
            end else begin
                boundary_pipe <= {boundary_pipe[6], boundary_pipe[5:1] & ~skipped, boundary_now[w]};
            end
        end

        // Hold the boundary column and its line's settings for the lane. The
        // window centre is added to the offset here to shorten the lane.
        logic [7:0] offset_now;

        assign offset_now = line_start ? offset_sample[w] : offset_line[w];

        always_ff @(posedge clk) begin
            if (boundary_now[w]) begin
                column_word[w] <= column_number[9:3];
                delay_word[w] <= delay_now[9:3];
                base_use[w] <= 11'(32 * (w + 3)) + {{3{offset_now[7]}}, offset_now};
                shift_use[w] <= shift_now;
            end
        end

        // Follow the restart
        logic restarted;

        always_ff @(posedge clk) begin
            if (reset) begin
                restarted <= 1'b0;
                restart_pending[w] <= 1'b0;
            end else begin
                if (line_start) begin
                    restarted <= restart_now[w];
                end
                if (restart_now[w]) begin
                    restart_pending[w] <= !(step == 3'(SLOT) && boundary_now[w]);
                end else if (step == 3'(SLOT) && lane_consume[LANE]) begin
                    restart_pending[w] <= 1'b0;
                end
            end
        end

        // Give the window its phase and restart for the line
        assign line_phase[w] = delay_active[w][2:0];
        assign line_restart[w] = restarted;

        // Take the lane's result for the word in flight
        logic       written;
        logic       request_go;
        logic       request_range;

        assign written = write_valid[LANE] && write_step[LANE] == 3'(SLOT);

        always_ff @(posedge clk) begin
            if (reset) begin
                waiting[w] <= 1'b1;
                request_go <= 1'b0;
                request_range <= 1'b0;
            end else if (written) begin
                waiting[w] <= write_waiting[LANE];
                request_go <= write_go[LANE];
                request_range <= write_range[LANE];
            end
        end

        always_ff @(posedge clk) begin
            if (written) begin
                position[w] <= write_position[LANE];
                for (int s = 0; s < 2; s++) begin
                    request_bank[w][s] <= write_bank[LANE][s];
                    request_address[w][s] <= {write_block[LANE][s], write_word[LANE]};
                end
            end
        end

        assign window_range[w] = boundary_pipe[7] && request_range;

        // Issue the request at t+7. A lane that visits the boundary at age 5
        // writes its result at that same edge, so its answer is taken directly.
        logic go_now;

        assign go_now = written ? write_go[LANE] : request_go;

        always_ff @(posedge clk) begin
            if (reset) begin
                request_valid[w] <= '0;
                request_cancel[w] <= 1'b0;
            end else begin
                request_valid[w] <= {2{boundary_pipe[6] && go_now}};
                request_cancel[w] <= first_pipe[7] && restarted;
            end
        end
    end

    // Line starts younger than a boundary at each age
    logic [5:0] younger_first;

    assign younger_first[0] = 1'b0;
    assign younger_first[1] = line_start;

    for (genvar a = 2; a < 6; a++) begin : g_younger
        assign younger_first[a] = younger_first[a - 1] || first_pipe[a - 1];
    end

    // Lookup lanes, each visiting its windows in turn. A boundary is visited at
    // an age of 0 to 5 cycles, and the lane's two stages finish by t+7.
    for (genvar l = 0; l < LANES; l++) begin : g_lane

        // Gather the visited window's state
        logic [STEPS-1:0][5:0]  age_by_step;
        logic [STEPS-1:0][6:0]  column_by_step;
        logic [STEPS-1:0][6:0]  delay_by_step;
        logic [STEPS-1:0][3:0]  shift_by_step;
        logic [STEPS-1:0][14:0] position_by_step;
        logic [STEPS-1:0]       waiting_by_step;
        logic [STEPS-1:0]       pending_by_step;
        logic [STEPS-1:0]       restart_by_step;
        logic [STEPS-1:0][10:0] base_by_step;
        logic [STEPS-1:0][9:0]  input_by_step;
        logic [STEPS-1:0][9:0]  active_by_step;

        always_comb begin
            for (int k = 0; k < STEPS; k++) begin
                if (l + LANES * k < WINDOWS) begin
                    age_by_step[k] = boundary_age[l + LANES * k];
                    column_by_step[k] = column_word[l + LANES * k];
                    delay_by_step[k] = delay_word[l + LANES * k];
                    shift_by_step[k] = shift_use[l + LANES * k];
                    position_by_step[k] = position[l + LANES * k];
                    waiting_by_step[k] = waiting[l + LANES * k];
                    pending_by_step[k] = restart_pending[l + LANES * k];
                    restart_by_step[k] = restart_now[l + LANES * k];
                    base_by_step[k] = base_use[l + LANES * k];
                    input_by_step[k] = delay[l + LANES * k];
                    active_by_step[k] = delay_active_next[l + LANES * k];
                end else begin
                    age_by_step[k] = '0;
                    column_by_step[k] = '0;
                    delay_by_step[k] = '0;
                    shift_by_step[k] = '0;
                    position_by_step[k] = '0;
                    waiting_by_step[k] = 1'b0;
                    pending_by_step[k] = 1'b0;
                    restart_by_step[k] = 1'b0;
                    base_by_step[k] = '0;
                    input_by_step[k] = '0;
                    active_by_step[k] = '0;
                end
            end
        end

        logic [5:0]  age_all;
        logic [5:0]  age;
        logic        fresh;
        logic        new_line;
        logic        waiting_in;
        logic [6:0]  word;
        logic        flag;

        // Keep two one-hot copies of the step in each lane, rotated to
        // different phases so that synthesis does not merge them. One drives
        // the visit's gather and the other the state and look-ahead selects,
        // which keeps their buffer trees short.
        localparam int GATHER_PHASE = l % STEPS;
        localparam int STATE_PHASE = (l + LANES) % STEPS;

        logic [STEPS-1:0] gather_phase;
        logic [STEPS-1:0] state_phase;
        logic [STEPS-1:0] gather_select;
        logic [STEPS-1:0] step_select;
        logic [STEPS-1:0] ahead_select;

        always_ff @(posedge clk) begin
            if (reset) begin
                gather_phase <= STEPS'(1) << GATHER_PHASE;
                state_phase <= STEPS'(1) << STATE_PHASE;
            end else begin
                gather_phase <= {gather_phase[STEPS-2:0], gather_phase[STEPS-1]};
                state_phase <= {state_phase[STEPS-2:0], state_phase[STEPS-1]};
            end
        end

        // Decode the steps, and the step of the next cycle. In the last cycle
        // of a reset the next step is one too far, since the rotation restarts.
        // That is harmless because the reset also clears the stream register,
        // so the lane visits no boundary in the first cycle after it.
        always_comb begin
            for (int k = 0; k < STEPS; k++) begin
                gather_select[k] = gather_phase[(k + GATHER_PHASE) % STEPS];
                step_select[k] = state_phase[(k + STATE_PHASE) % STEPS];
                ahead_select[k] = state_phase[(k + STATE_PHASE + STEPS - 1) % STEPS];
            end
        end

        // Form the bow index a cycle ahead of the visit, from the window of the
        // next step. Its position only changes two edges after its visit, so
        // it is the same in both cycles. The shift is still open between the
        // held one and the two that a boundary in the visit's own column can
        // take, so the index is registered for each of the three.
        logic [14:0] position_ahead;
        logic        boundary_ahead;
        logic [3:0]  shift_ahead;
        logic [3:0]  shift_held;
        logic [14:0] position_ahead_step;

        always_comb begin
            position_ahead = '0;
            boundary_ahead = 1'b0;
            shift_ahead = '0;
            for (int k = 0; k < STEPS; k++) begin
                position_ahead = position_ahead | ({15{ahead_select[k]}} & position_by_step[k]);
                boundary_ahead = boundary_ahead || (ahead_select[k] && age_by_step[k][0]);
                shift_ahead = shift_ahead | ({4{ahead_select[k]}} & shift_by_step[k]);
            end
        end

        assign shift_held = boundary_ahead ? shift_now : shift_ahead;
        assign position_ahead_step = position_ahead + 15'd1;

        logic [14:0] position_step;
        logic [5:0]  index_held;
        logic [5:0]  index_first;
        logic [5:0]  index_line;

        always_ff @(posedge clk) begin
            position_step <= position_ahead_step;
            index_held <= 6'(position_ahead_step >> shift_held);
            index_first <= 6'(position_ahead_step >> shift_clamped);
            index_line <= 6'(position_ahead_step >> shift_line_next);
        end

        // Copy the next window's delays a cycle ahead as well, so that a
        // boundary in the visit's own column and its word are found without
        // the gather. The copies take the values that the window's sampled and
        // active delays will hold in the visit.
        logic [9:0] input_ahead;
        logic [9:0] active_ahead;

        always_comb begin
            input_ahead = '0;
            active_ahead = '0;
            for (int k = 0; k < STEPS; k++) begin
                input_ahead = input_ahead | ({10{ahead_select[k]}} & input_by_step[k]);
                active_ahead = active_ahead | ({10{ahead_select[k]}} & active_by_step[k]);
            end
        end

        logic [9:0] window_sample;
        logic [9:0] window_active;

        always_ff @(posedge clk) begin
            window_sample <= input_ahead;
            window_active <= active_ahead;
        end

        // Find a boundary in the visit's own column, on a first column or not.
        // A step without a window can show one here, but no window takes a
        // result of that step.
        logic boundary_first;
        logic boundary_line;
        logic boundary_visit;

        assign boundary_first = line_start && column_number[2:0] == window_sample[2:0];
        assign boundary_line = column_valid && !column_first && column_number[2:0] == window_active[2:0];
        assign boundary_visit = boundary_first || boundary_line;

        // Select the visited window
        logic [5:1]  age_visit;
        logic [6:0]  column_visit;
        logic [6:0]  delay_visit;
        logic        waiting_visit;
        logic        pending_visit;
        logic        restart_visit;
        logic [5:0]  index_step;

        always_comb begin
            age_visit = '0;
            column_visit = '0;
            delay_visit = '0;
            waiting_visit = 1'b0;
            pending_visit = 1'b0;
            restart_visit = 1'b0;
            for (int k = 0; k < STEPS; k++) begin
                age_visit = age_visit | ({5{gather_select[k]}} & age_by_step[k][5:1]);
                column_visit = column_visit | ({7{gather_select[k]}} & column_by_step[k]);
                delay_visit = delay_visit | ({7{gather_select[k]}} & delay_by_step[k]);
                waiting_visit = waiting_visit || (step_select[k] && waiting_by_step[k]);
                pending_visit = pending_visit || (step_select[k] && pending_by_step[k]);
                restart_visit = restart_visit || (step_select[k] && restart_by_step[k]);
            end
        end

        // Serve the youngest boundary if a restart has put two in flight
        assign age_all = {age_visit, boundary_visit};
        assign age = age_all & ~(age_all - 6'd1);
        assign fresh = age[0];
        assign new_line = !(|(age & younger_first));
        assign waiting_in = waiting_visit
                         || (pending_visit && new_line)
                         || (fresh && restart_visit);
        assign lane_consume[l] = |age && new_line;

        // Look up the line start of the word. Each candidate word is looked up
        // on its own, so that the column flags and the age only pick among
        // three flags after the 128:1 selects, and the flag only clears the
        // position, so it is applied last.
        logic [6:0] word_first;
        logic [6:0] word_line;
        logic [6:0] word_fresh;
        logic [6:0] word_held;
        logic       flag_first;
        logic       flag_line;
        logic       flag_held;

        assign word_first = column_number[9:3] - window_sample[9:3] - 7'd1;
        assign word_line = column_number[9:3] - window_active[9:3] - 7'd1;
        assign word_fresh = column_first ? word_first : word_line;
        assign word_held = column_visit - delay_visit - 7'd1;
        assign word = fresh ? word_fresh : word_held;
        assign flag_first = line_start_at(word_line_start, word_first);
        assign flag_line = line_start_at(word_line_start, word_line);
        assign flag_held = line_start_at(word_line_start, word_held);
        assign flag = fresh ? (column_first ? flag_first : flag_line) : flag_held;

        // Take the index of the shift that the boundary uses
        always_comb begin
            if (boundary_first) begin
                index_step = index_first;
            end else if (boundary_line) begin
                index_step = index_line;
            end else begin
                index_step = index_held;
            end
        end

        // Look the bow entry up for the second stage, as the table will stand
        // then. Both candidates are formed before the line-start flag arrives.
        logic       load_step;
        logic       load_first;
        logic [7:0] bow_step;
        logic [7:0] bow_first;

        assign load_step = bow_load_group[index_step[5:2]] && bow_load_strobe[index_step[1:0]];
        assign load_first = bow_load_group[0] && bow_load_strobe[0];
        assign bow_step = load_step ? bow_load_value[8 * index_step[1:0] +: 8] : bow_entry_at(bow, index_step);
        assign bow_first = load_first ? bow_load_value[7:0] : bow[0];

        logic        visit;
        logic [2:0]  visit_step;
        logic [6:0]  visit_word;
        logic        visit_flag;
        logic        visit_waiting;
        logic [14:0] visit_position_step;
        logic [14:0] visit_position;
        logic [7:0]  visit_bow_step;
        logic [7:0]  visit_bow_first;
        logic [7:0]  visit_bow;

        // Apply the line-start flag after the edge
        // The flag comes from the packer's line-start flags and the bow entry
        // from the bow table, which are placed apart. Both bow candidates and
        // the stepped position are registered, and the registered flag picks
        // the entry and clears the position in the second stage.
        always_ff @(posedge clk) begin
            if (reset) begin
                visit <= 1'b0;
            end else begin
                visit <= |age;
            end
            visit_step <= step;
            visit_word <= word;
            visit_flag <= flag;
            visit_waiting <= waiting_in;
            visit_position_step <= position_step;
            visit_bow_step <= bow_step;
            visit_bow_first <= bow_first;
        end

        assign visit_bow = visit_flag ? visit_bow_first : visit_bow_step;
        assign visit_position = visit_flag ? 15'd0 : visit_position_step;

        // Place the window across the rows
        logic [STEPS-1:0] visit_select;
        logic [10:0] base_entry;
        logic [10:0] position_y;
        logic        in_range;
        logic        go;
        logic [4:0]  row_0;

        always_ff @(posedge clk) begin
            visit_select <= step_select;
        end

        always_comb begin
            base_entry = '0;
            for (int k = 0; k < STEPS; k++) begin
                base_entry = base_entry | ({11{visit_select[k]}} & base_by_step[k]);
            end
        end

        assign position_y = base_entry + {{3{visit_bow[7]}}, visit_bow};
        assign in_range = !position_y[10] && position_y[9:5] <= 5'(ROWS - 2);
        assign go = !visit_waiting || visit_flag;
        assign row_0 = position_y[9:5];
        assign write_lower[l] = SPLIT && row_0[0];

        assign write_valid[l] = visit;
        assign write_step[l] = visit_step;
        assign write_word[l] = visit_word;
        assign write_fraction[l] = position_y[4:0];
        assign write_go[l] = go && in_range;
        assign write_range[l] = go && !in_range;
        assign write_position[l] = visit_position;
        assign write_waiting[l] = visit_waiting && !visit_flag;

        assign write_bank[l] = PLACEMENT[row_0].bank;
        assign write_block[l] = PLACEMENT[row_0].block;
    end

    // Send each lane's result to the windows, tagged with its step
    always_ff @(posedge clk) begin
        if (reset) begin
            lane_valid <= '0;
        end else begin
            lane_valid <= write_valid;
        end
        lane_step <= write_step;
        lane_fraction <= write_fraction;
        lane_lower <= write_lower;
        lane_go <= write_go;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
            slot_first <= 1'b0;
            range_event <= 1'b0;
        end else begin
            slot_valid <= valid_pipe[10];
            slot_first <= first_pipe[10];
            range_event <= |window_range;
        end
    end

endmodule
