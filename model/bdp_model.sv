// Ouzel-BDP reference model

module bdp_model #(
    parameter int BEAMS = 16
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       axil_clk,
    input  logic                       axil_rst_n,

    input  logic [4*(BEAMS+8)-1:0]     s_axis_tdata,
    input  logic                       s_axis_tvalid,
    input  logic                       s_axis_tready,
    input  logic                       s_axis_tuser,
    input  logic                       s_axis_tlast,

    input  logic [11:0]                s_axil_awaddr,
    input  logic                       s_axil_awvalid,
    input  logic                       s_axil_awready,
    input  logic [31:0]                s_axil_wdata,
    input  logic [3:0]                 s_axil_wstrb,
    input  logic                       s_axil_wvalid,
    input  logic                       s_axil_wready,
    input  logic [11:0]                s_axil_araddr,
    input  logic                       s_axil_arvalid,
    input  logic                       s_axil_arready,

    output logic                       core_known,
    output logic                       expect_valid,
    output logic                       expect_line_start,
    output logic [BEAMS-1:0]           expect_free,
    output logic [BEAMS-1:0][3:0]      expect_count,
    output logic [BEAMS-1:0][7:0][7:0] expect_choice,
    output logic                       expect_idle_allowed,
    output logic                       expect_ready,
    output logic                       expect_ready_free,

    output logic                       axil_known,
    output logic                       axil_idle_required,
    output logic                       axil_free,
    output logic [1:0]                 expect_bresp,
    output logic [1:0]                 expect_rresp,
    output logic [31:0]                expect_rdata,
    output logic [31:0]                expect_rmask,
    output logic                       expect_rrange,
    output logic [31:0]                expect_rlow,
    output logic [31:0]                expect_rhigh
);

    localparam int ROWS = BEAMS + 8;
    localparam int WINDOWS = BEAMS + 2;
    localparam int BANKS = (ROWS + 3) / 4;
    localparam int L0 = 17;
    localparam int LAG = 16;
    localparam int MAX_DELAY = 976;
    localparam int HISTORY = 2048;
    localparam int REGISTERS = 1 + WINDOWS + BEAMS + 16;
    localparam int WINDOW_BASE = 1;
    localparam int BEAM_BASE = 1 + WINDOWS;
    localparam int BOW_BASE = 1 + WINDOWS + BEAMS;
    localparam int CAUSES = 64;
    localparam longint NEVER = 64'sh4000_0000_0000_0000;

    localparam int UNDERRUN = 0;
    localparam int RANGE = 1;
    localparam int LINE_LENGTH = 2;

    localparam int NEW = 0;
    localparam int OLD = 1;
    localparam int BETWEEN = 2;

    typedef struct packed {
        longint word;
        longint request_edge;
        int     row;
        int     fraction;
        int     shift;
        int     bow_index;
        bit     valid;
        bit     outside;
        bit     uncertain;
    } word_t;

    typedef struct packed {
        longint                  out_edge;
        longint                  column;
        bit                      first;
        bit                      free;
        logic [WINDOWS-1:0][8:0] dose;
        logic [WINDOWS-1:0]      uncertain;
    } column_t;

    // Figures of the configuration since the last clear_figures
    int bank_load;
    int column_load;
    bit within_limits;
    bit overload_risk;
    int lines_checked;
    int overscan_errors;

    // Clock and reset history
    longint cycle;
    logic [7:0] core_low;
    logic [7:0] register_low;
    bit core_in_reset;
    bit register_in_reset;
    longint idle_allowed_until;
    longint mask_from;
    longint mask_until;

    // Register file as read over AXI, and the same values as the core sees them
    logic [31:0] axil_value [REGISTERS];
    logic [31:0] core_now   [REGISTERS];
    logic [31:0] core_old   [REGISTERS];
    longint      core_lo    [REGISTERS];
    longint      core_hi    [REGISTERS];
    bit          core_clean [REGISTERS];

    // Write channel halves
    bit          address_taken;
    bit          data_taken;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;

    // Status flags: cause intervals in clk edges
    longint cause_lo   [3][CAUSES];
    longint cause_hi   [3][CAUSES];
    bit     cause_sure [3][CAUSES];
    int     cause_count [3];
    longint flag_clear [3];
    longint flag_free_until [3];

    // Written columns per edge
    longint written;
    longint written_at [64];
    longint columns_free_until;

    // Stream and line state
    bit          discarding;
    longint      next_column;
    longint      line_start;
    bit          have_line;
    bit          line_masked;
    bit          misaligned;
    int          bow_shift;
    int          delay  [WINDOWS];
    int          offset [WINDOWS];
    longint      restart_from [WINDOWS];
    word_t       current_word [WINDOWS];
    word_t       next_word [WINDOWS];
    logic [4*ROWS-1:0] history_data [HISTORY];
    longint      history_line [HISTORY];
    longint      last_exposed;
    longint      line_last_exposed;

    // Requests of the last 8 columns, for the bank load
    int     request_count [8];
    int     request_bank  [8][2*WINDOWS];
    longint request_key   [8][2*WINDOWS];

    // Columns where the shifts broke the limits
    longint violation_lo [16];
    longint violation_hi [16];
    int     violation_count;

    column_t pipeline [$];

    // Field access
    function automatic int signed_byte(logic [7:0] value);
        return int'($signed(value));
    endfunction

    function automatic logic [31:0] default_value(int index);
        if (index == 0)
            return 32'h0000_0031;
        if (index >= BEAM_BASE && index < BOW_BASE)
            return 32'h0001_0000;
        return 32'h0;
    endfunction

    function automatic logic [31:0] used_bits(int index);
        if (index == 0)
            return 32'h0000_00f1;
        if (index < BEAM_BASE)
            return 32'h00ff_03ff;
        if (index < BOW_BASE)
            return 32'h07ff_ffff;
        return 32'hffff_ffff;
    endfunction

    // Register map: 0 to REGISTERS-1 stored, -1 status, -2 columns, -3 beams, -4 unmapped
    function automatic int decode(logic [11:0] address);
        int word;
        word = int'(address[11:2]);
        if (word == 0)
            return 0;
        if (word == 1)
            return -1;
        if (word == 2)
            return -2;
        if (word == 3)
            return -3;
        if (word >= 'h40 && word < 'h40 + WINDOWS)
            return WINDOW_BASE + word - 'h40;
        if (word >= 'h80 && word < 'h80 + BEAMS)
            return BEAM_BASE + word - 'h80;
        if (word >= 'hc0 && word < 'hc0 + 16)
            return BOW_BASE + word - 'hc0;
        return -4;
    endfunction

    // Timeline of a register toward the core
    function automatic int phase_of(int index, longint when, int later, int earlier);
        if (when >= core_hi[index] + later)
            return NEW;
        if (when <= core_lo[index] + earlier)
            return OLD;
        return BETWEEN;
    endfunction

    task automatic mark_bow_words(int group, longint lo, longint hi);
        for (int w = 0; w < WINDOWS; w++) begin
            if (next_word[w].valid && next_word[w].bow_index / 4 == group &&
                next_word[w].request_edge >= lo - 24 && next_word[w].request_edge <= hi + 15)
                next_word[w].uncertain = 1;
            if (current_word[w].valid && current_word[w].bow_index / 4 == group &&
                current_word[w].request_edge >= lo - 24 && current_word[w].request_edge <= hi + 15)
                current_word[w].uncertain = 1;
        end
    endtask

    task automatic core_change(int index, logic [31:0] value, longint lo, longint hi, bit clean);
        // Fold a change into one still settling: its old value is then unknown
        if (cycle < core_hi[index] + ((index >= BOW_BASE) ? 40 : 6)) begin
            if (value == core_now[index])
                return;
            core_now[index] = value;
            if (hi > core_hi[index])
                core_hi[index] = hi;
            core_clean[index] = 0;
        end else begin
            if (value == core_now[index])
                return;
            core_old[index] = core_now[index];
            core_now[index] = value;
            core_lo[index] = lo;
            core_hi[index] = hi;
            core_clean[index] = clean;
        end
        if (index >= BOW_BASE)
            mark_bow_words(index - BOW_BASE, core_lo[index], core_hi[index]);
    endtask

    // Bow entry for a request made at an edge
    function automatic int bow_entry(int entry, longint when, output bit uncertain);
        int index;
        int phase;
        logic [7:0] now_value;
        logic [7:0] old_value;
        index = BOW_BASE + entry / 4;
        now_value = core_now[index][8*(entry%4) +: 8];
        old_value = core_old[index][8*(entry%4) +: 8];
        phase = phase_of(index, when, 16, -24);
        uncertain = 0;
        if (phase == OLD && now_value != old_value)
            return signed_byte(old_value);
        if (phase == BETWEEN && (now_value != old_value || !core_clean[index]))
            uncertain = 1;
        return signed_byte(now_value);
    endfunction

    // Status flag causes
    task automatic add_cause(int flag, longint lo, longint hi, bit sure);
        int last;
        last = cause_count[flag] - 1;
        if (last >= 0 && cause_sure[flag][last] == sure && lo <= cause_hi[flag][last] + 1) begin
            if (hi > cause_hi[flag][last])
                cause_hi[flag][last] = hi;
            return;
        end
        if (cause_count[flag] == CAUSES) begin
            for (int k = 1; k < CAUSES; k++) begin
                cause_lo[flag][k-1] = cause_lo[flag][k];
                cause_hi[flag][k-1] = cause_hi[flag][k];
                cause_sure[flag][k-1] = cause_sure[flag][k];
            end
            cause_count[flag] = CAUSES - 1;
        end
        cause_lo[flag][cause_count[flag]] = lo;
        cause_hi[flag][cause_count[flag]] = hi;
        cause_sure[flag][cause_count[flag]] = sure;
        cause_count[flag]++;
    endtask

    // Flag as it stands before edge handshake: 0, 1 or 2 for either
    function automatic int flag_expect(int flag, longint handshake);
        bit sure_set;
        bit possible;
        sure_set = 0;
        possible = 0;
        if (handshake - 1 <= flag_free_until[flag])
            return 2;
        for (int k = 0; k < cause_count[flag]; k++) begin
            if (cause_hi[flag][k] >= flag_clear[flag] && cause_lo[flag][k] <= handshake - 1)
                possible = 1;
            if (cause_sure[flag][k] && cause_lo[flag][k] >= flag_clear[flag] &&
                cause_hi[flag][k] <= handshake - 1)
                sure_set = 1;
        end
        if (sure_set)
            return 1;
        if (!possible)
            return 0;
        return 2;
    endfunction

    function automatic bit loose_at(longint column);
        for (int k = 0; k < violation_count; k++)
            if (violation_hi[k] >= column - 64 && violation_lo[k] <= column + 16)
                return 1;
        return 0;
    endfunction

    task automatic add_violation(longint column);
        if (violation_count > 0 && column <= violation_hi[violation_count-1] + 1) begin
            violation_hi[violation_count-1] = column;
            return;
        end
        if (violation_count == 16) begin
            for (int k = 1; k < 16; k++) begin
                violation_lo[k-1] = violation_lo[k];
                violation_hi[k-1] = violation_hi[k];
            end
            violation_count = 15;
        end
        violation_lo[violation_count] = column;
        violation_hi[violation_count] = column;
        violation_count++;
    endtask

    // Beam arithmetic
    function automatic logic [7:0] beam_value(int centre, int left, int right, int k, int gain, int level);
        longint neighbours;
        longint excess;
        longint scaled;
        longint rounded;
        neighbours = longint'(left) + longint'(right);
        excess = 256 * longint'(centre) - longint'(k) * neighbours;
        scaled = excess * longint'(gain) + longint'(level) * 131072 + 65536;
        rounded = scaled >>> 17;
        if (rounded < 0)
            return 8'd0;
        if (rounded > 255)
            return 8'd255;
        return rounded[7:0];
    endfunction

    task automatic clear_figures();
        bank_load = 0;
        column_load = 0;
        within_limits = 1;
        overload_risk = 0;
    endtask

    // Core reset
    task automatic core_reset_entry(longint first_low);
        while (pipeline.size() > 0 && pipeline[pipeline.size()-1].out_edge >= first_low + 3)
            void'(pipeline.pop_back());
        idle_allowed_until = first_low + 2;
        discarding = 1;
        next_column = 0;
        have_line = 0;
        misaligned = 0;
        line_masked = 0;
        written = 0;
        for (int k = 0; k < 64; k++)
            written_at[k] = 0;
        columns_free_until = first_low + 13;
        for (int f = 0; f < 3; f++) begin
            cause_count[f] = 0;
            flag_clear[f] = first_low + 4;
            flag_free_until[f] = first_low + 4;
        end
        for (int w = 0; w < WINDOWS; w++) begin
            current_word[w] = '0;
            next_word[w] = '0;
            restart_from[w] = 0;
        end
        for (int k = 0; k < 8; k++)
            request_count[k] = 0;
        violation_count = 0;
        last_exposed = -1;
        line_last_exposed = -1;
    endtask

    // Register reset: defaults reach the core over a fuzzy span of edges
    task automatic register_reset_entry(longint first_low);
        for (int i = 0; i < REGISTERS; i++)
            core_change(i, default_value(i), first_low + 2, first_low + 6, 0);
        if (mask_until < first_low + 12) begin
            mask_from = first_low + 2;
            mask_until = first_low + 12;
        end
    endtask

    // Word of a window: rows and fraction from the bow entry of its first column
    function automatic word_t make_word(int w, longint word, longint when);
        word_t result;
        longint first;
        longint start;
        longint position;
        int entry;
        int y;
        bit uncertain;
        result = '0;
        result.word = word;
        result.request_edge = when;
        result.valid = 1;
        first = 8 * word;
        start = history_line[first % HISTORY];
        position = first - (start & ~longint'(7));
        entry = int'((position >> bow_shift) & 63);
        result.bow_index = entry;
        result.shift = offset[w] + bow_entry(entry, when, uncertain);
        result.uncertain = uncertain;
        y = 32 * (w + 3) + result.shift;
        result.row = y >>> 5;
        result.fraction = y & 31;
        result.outside = result.row < 0 || result.row + 1 > ROWS - 1;
        return result;
    endfunction

    task automatic log_request(int slot, int row, longint word);
        int n;
        n = request_count[slot];
        request_bank[slot][n] = row % BANKS;
        request_key[slot][n] = longint'(row) * 1_000_000 + word;
        request_count[slot] = n + 1;
    endtask

    // Distinct row streams per bank over the last 8 columns and in this one
    task automatic measure_load(int slot, output int single_most);
        int count;
        int single;
        bit seen;
        single_most = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            count = 0;
            for (int s = 0; s < 8; s++) begin
                for (int n = 0; n < request_count[s]; n++) begin
                    if (request_bank[s][n] != bank)
                        continue;
                    seen = 0;
                    for (int s2 = 0; s2 <= s; s2++)
                        for (int n2 = 0; n2 < ((s2 == s) ? n : request_count[s2]); n2++)
                            if (request_bank[s2][n2] == bank && request_key[s2][n2] == request_key[s][n])
                                seen = 1;
                    if (!seen)
                        count++;
                end
            end
            single = 0;
            for (int n = 0; n < request_count[slot]; n++) begin
                if (request_bank[slot][n] != bank)
                    continue;
                seen = 0;
                for (int n2 = 0; n2 < n; n2++)
                    if (request_bank[slot][n2] == bank && request_key[slot][n2] == request_key[slot][n])
                        seen = 1;
                if (!seen)
                    single++;
            end
            if (count > bank_load)
                bank_load = count;
            if (single > single_most)
                single_most = single;
        end
        if (single_most > column_load)
            column_load = single_most;
    endtask

    // Line start: registers in use, restarts
    task automatic start_line(longint edge_number, longint column);
        bit ambiguous;
        int phase;
        int new_delay;
        int new_offset;
        logic [31:0] value;
        if (column % 8 != 0) begin
            add_cause(LINE_LENGTH, edge_number, edge_number + 4, 1);
            misaligned = 1;
        end
        if (have_line && line_last_exposed >= 0 && !misaligned && column % 8 == 0) begin
            // Every exposed column of the last line must have been shown by now
            for (int w = 0; w < WINDOWS; w++)
                if (column - 1 - LAG - delay[w] < line_last_exposed) begin
                    $display("%.0f ns model: line before column %0d lacks overscan for window %0d", $realtime, column, w);
                    overscan_errors++;
                end
        end
        line_last_exposed = -1;
        line_start = column;
        line_masked = 0;
        phase = phase_of(0, edge_number, 2, 0);
        value = (phase == OLD) ? core_old[0] : core_now[0];
        if (phase == BETWEEN && (core_old[0][7:4] != core_now[0][7:4] || !core_clean[0]))
            line_masked = 1;
        bow_shift = int'(value[7:4]);
        if (bow_shift < 3)
            bow_shift = 3;
        if (bow_shift > 12)
            bow_shift = 12;
        for (int w = 0; w < WINDOWS; w++) begin
            phase = phase_of(WINDOW_BASE + w, edge_number, 2, 0);
            value = (phase == OLD) ? core_old[WINDOW_BASE+w] : core_now[WINDOW_BASE+w];
            if (phase == BETWEEN && (core_old[WINDOW_BASE+w] != core_now[WINDOW_BASE+w] || !core_clean[WINDOW_BASE+w]))
                line_masked = 1;
            new_delay = int'(value[9:0]);
            new_offset = signed_byte(value[23:16]);
            if (!have_line || new_delay != delay[w]) begin
                restart_from[w] = column;
                current_word[w] = '0;
                next_word[w] = '0;
            end
            delay[w] = new_delay;
            offset[w] = new_offset;
        end
        have_line = 1;
        lines_checked++;
    endtask

    // One written column
    task automatic accept_column(longint edge_number, logic [4*ROWS-1:0] data, bit first, bit last);
        longint column;
        longint shown;
        longint word;
        column_t entry;
        int slot;
        int low_shift;
        int high_shift;
        bit any_shift;
        int p0;
        int p1;
        word_t info;
        int single_most;

        if (discarding) begin
            if (!first)
                return;
            discarding = 0;
        end
        column = next_column;
        next_column++;
        written++;
        if (first)
            start_line(edge_number, column);
        if (last && column % 8 != 7)
            add_cause(LINE_LENGTH, edge_number, edge_number + 4, 1);
        history_data[column % HISTORY] = data;
        history_line[column % HISTORY] = line_start;
        if (data != '0)
            line_last_exposed = column;

        slot = int'(column % 8);
        request_count[slot] = 0;
        entry = '0;
        entry.out_edge = edge_number + L0;
        entry.column = column;
        entry.first = first;
        entry.free = line_masked || misaligned;
        any_shift = 0;
        low_shift = 0;
        high_shift = 0;

        for (int w = 0; w < WINDOWS; w++) begin
            shown = column - LAG - delay[w];
            word = shown >>> 3;
            if (delay[w] > MAX_DELAY) begin
                entry.free = 1;
                add_violation(column);
                within_limits = 0;
                overload_risk = 1;
            end

            // Move to the next word at a boundary, then request the one after
            if ((shown & 7) == 0) begin
                if (next_word[w].valid && next_word[w].word == word)
                    current_word[w] = next_word[w];
                else
                    current_word[w] = '0;
                next_word[w] = '0;
                if (8 * (word + 1) >= 0 && 8 * (word + 1) >= restart_from[w]) begin
                    info = make_word(w, word + 1, edge_number);
                    next_word[w] = info;
                    if (info.outside) begin
                        add_cause(RANGE, edge_number, edge_number + 32, 1);
                        within_limits = 0;
                    end else begin
                        log_request(slot, info.row, word + 1);
                        log_request(slot, info.row + 1, word + 1);
                    end
                end
            end
            if (shown >= 0 && shown >= restart_from[w] && !(current_word[w].valid && current_word[w].word == word))
                current_word[w] = make_word(w, word, edge_number);

            // Dose of the shown column
            if (shown < 0 || shown < restart_from[w] || current_word[w].outside) begin
                entry.dose[w] = '0;
            end else begin
                info = current_word[w];
                p0 = int'(history_data[shown % HISTORY][4*info.row +: 4]);
                p1 = int'(history_data[shown % HISTORY][4*(info.row+1) +: 4]);
                entry.dose[w] = 9'(p0 * (32 - info.fraction) + p1 * info.fraction);
                entry.uncertain[w] = info.uncertain;
            end

            // Shifts of the words in use and requested
            if (shown >= 0 && shown >= restart_from[w] && current_word[w].valid && !current_word[w].outside) begin
                if (!any_shift || current_word[w].shift < low_shift)
                    low_shift = current_word[w].shift;
                if (!any_shift || current_word[w].shift > high_shift)
                    high_shift = current_word[w].shift;
                any_shift = 1;
            end
            if (next_word[w].valid && !next_word[w].outside) begin
                if (!any_shift || next_word[w].shift < low_shift)
                    low_shift = next_word[w].shift;
                if (!any_shift || next_word[w].shift > high_shift)
                    high_shift = next_word[w].shift;
                any_shift = 1;
            end
        end

        // Limits and load
        if (any_shift && high_shift - low_shift > 32) begin
            add_violation(column);
            within_limits = 0;
            overload_risk = 1;
        end
        measure_load(slot, single_most);
        if (loose_at(column))
            add_cause(UNDERRUN, edge_number, edge_number + 48, 0);

        // More distinct reads on one bank than both ports give in 8 cycles
        if (single_most > 16)
            add_cause(UNDERRUN, edge_number, edge_number + 48, 1);

        pipeline.push_back(entry);
    endtask

    // Beam bus at one edge
    task automatic drive_outputs(longint edge_number);
        column_t entry;
        int dose_choice [3][2];
        int dose_choices [3];
        int k_choice [2];
        int gain_choice [2];
        int level_choice [2];
        int coefficient_choices;
        int phase;
        int n;
        int w;
        bit loose;
        bit found;
        logic [7:0] value;

        expect_idle_allowed = edge_number >= idle_allowed_until - 2 && edge_number <= idle_allowed_until;
        while (pipeline.size() > 0 && pipeline[0].out_edge < edge_number)
            void'(pipeline.pop_front());
        if (pipeline.size() == 0 || pipeline[0].out_edge != edge_number) begin
            expect_valid = 0;
            expect_line_start = 0;
            expect_free = '0;
            for (int b = 0; b < BEAMS; b++) begin
                expect_count[b] = 4'd1;
                expect_choice[b] = '0;
            end
            return;
        end
        entry = pipeline.pop_front();
        expect_valid = 1;
        expect_line_start = entry.first;
        loose = loose_at(entry.column);
        for (int b = 0; b < BEAMS; b++) begin
            w = b + 1;
            expect_free[b] = entry.free || (edge_number >= mask_from && edge_number <= mask_until) ||
                             entry.uncertain[w-1] || entry.uncertain[w] || entry.uncertain[w+1];
            for (int j = 0; j < 3; j++) begin
                dose_choice[j][0] = int'(entry.dose[w-1+j]);
                dose_choices[j] = 1;
                if (loose && entry.dose[w-1+j] != 0) begin
                    dose_choice[j][1] = 0;
                    dose_choices[j] = 2;
                end
            end
            phase = phase_of(BEAM_BASE + b, edge_number, 4, -1);
            k_choice[0] = int'(core_now[BEAM_BASE+b][7:0]);
            gain_choice[0] = int'(core_now[BEAM_BASE+b][17:8]);
            level_choice[0] = int'($signed(core_now[BEAM_BASE+b][26:18]));
            k_choice[1] = int'(core_old[BEAM_BASE+b][7:0]);
            gain_choice[1] = int'(core_old[BEAM_BASE+b][17:8]);
            level_choice[1] = int'($signed(core_old[BEAM_BASE+b][26:18]));
            coefficient_choices = 1;
            if (phase == OLD) begin
                k_choice[0] = k_choice[1];
                gain_choice[0] = gain_choice[1];
                level_choice[0] = level_choice[1];
            end else if (phase == BETWEEN) begin
                if (core_clean[BEAM_BASE+b])
                    coefficient_choices = 2;
                else
                    expect_free[b] = 1;
            end
            n = 0;
            expect_choice[b] = '0;
            for (int a = 0; a < dose_choices[0]; a++)
            for (int c = 0; c < dose_choices[1]; c++)
            for (int d = 0; d < dose_choices[2]; d++)
            for (int i = 0; i < coefficient_choices; i++)
            for (int g = 0; g < coefficient_choices; g++)
            for (int l = 0; l < coefficient_choices; l++) begin
                value = beam_value(dose_choice[1][c], dose_choice[0][a], dose_choice[2][d],
                                   k_choice[i], gain_choice[g], level_choice[l]);
                found = 0;
                for (int m = 0; m < n; m++)
                    if (expect_choice[b][m] == value)
                        found = 1;
                if (!found) begin
                    if (n < 8)
                        expect_choice[b][n] = value;
                    n++;
                end
            end
            if (n > 8)
                expect_free[b] = 1;
            expect_count[b] = 4'(n > 8 ? 8 : n);
        end
    endtask

    // Stream ready for the coming edge
    task automatic predict_ready(longint edge_number);
        int phase;
        if (!core_known) begin
            expect_ready = 0;
            expect_ready_free = 1;
        end else if (core_low[4] && core_low[3]) begin
            expect_ready = 0;
            expect_ready_free = 0;
        end else if (|core_low[4:0]) begin
            expect_ready = 0;
            expect_ready_free = 1;
        end else begin
            phase = phase_of(0, edge_number, 3, 0);
            expect_ready = (phase == OLD) ? core_old[0][0] : core_now[0][0];
            expect_ready_free = phase == BETWEEN && (core_old[0][0] != core_now[0][0] || !core_clean[0]);
        end
    endtask

    // Register slave at an axil edge
    task automatic register_edge(longint edge_number);
        int index;
        int flag_state;
        logic [31:0] value;
        if (register_low[3] && register_low[2])
            return;

        // Read before a write at the same edge
        if (s_axil_arvalid && s_axil_arready) begin
            index = decode(s_axil_araddr);
            expect_rresp = 2'b00;
            expect_rmask = 32'hffff_ffff;
            expect_rrange = 0;
            if (index >= 0) begin
                expect_rdata = axil_value[index] & used_bits(index);
            end else if (index == -1) begin
                expect_rdata = '0;
                for (int f = 0; f < 3; f++) begin
                    flag_state = flag_expect(f, edge_number);
                    if (flag_state == 2)
                        expect_rmask[f] = 0;
                    else
                        expect_rdata[f] = flag_state[0];
                end
            end else if (index == -2) begin
                expect_rdata = '0;
                expect_rrange = 1;
                expect_rlow = 32'(written_at[(edge_number + 62) % 64]);
                expect_rhigh = expect_rlow;
                if (edge_number - 6 <= columns_free_until) begin
                    expect_rlow = 0;
                    expect_rhigh = 32'(written_at[(edge_number + 62) % 64]);
                end
            end else if (index == -3) begin
                expect_rdata = 32'(BEAMS);
            end else begin
                expect_rdata = '0;
                expect_rresp = 2'b10;
            end
        end

        // Write halves may complete apart
        if (s_axil_awvalid && s_axil_awready) begin
            address_taken = 1;
            write_address = s_axil_awaddr;
        end
        if (s_axil_wvalid && s_axil_wready) begin
            data_taken = 1;
            write_data = s_axil_wdata;
            write_strobe = s_axil_wstrb;
        end
        if (address_taken && data_taken) begin
            address_taken = 0;
            data_taken = 0;
            index = decode(write_address);
            expect_bresp = (index == -4) ? 2'b10 : 2'b00;
            if (index >= 0) begin
                value = axil_value[index];
                for (int byte_lane = 0; byte_lane < 4; byte_lane++)
                    if (write_strobe[byte_lane])
                        value[8*byte_lane +: 8] = write_data[8*byte_lane +: 8];
                value = value & used_bits(index);
                axil_value[index] = value;
                core_change(index, value, edge_number, edge_number, 1);
            end else if (index == -1 && write_strobe[0]) begin
                for (int f = 0; f < 3; f++)
                    if (write_data[f])
                        flag_clear[f] = edge_number + 1;
            end
        end
    endtask

    // Reset samples for the coming edge
    task automatic sample_core_reset(longint edge_number);
        core_low = {core_low[6:0], !rst_n};
        if (!rst_n && !core_in_reset) begin
            core_in_reset = 1;
            core_reset_entry(edge_number);
        end
        if (core_in_reset && core_low[3:0] == 4'b0000) begin
            core_in_reset = 0;
            core_known = 1;
        end
    endtask

    task automatic sample_register_reset(longint edge_number);
        register_low = {register_low[6:0], !axil_rst_n};
        if (!axil_rst_n && !register_in_reset) begin
            register_in_reset = 1;
            register_reset_entry(edge_number);
        end
        if (register_low[3] && register_low[2]) begin
            for (int i = 0; i < REGISTERS; i++)
                axil_value[i] = default_value(i);
            address_taken = 0;
            data_taken = 0;
        end
        axil_idle_required = register_low[3] && register_low[2];
        axil_free = (|register_low[3:0]) && !axil_idle_required;
        if (register_in_reset && register_low[3:0] == 4'b0000) begin
            register_in_reset = 0;
            axil_known = 1;
        end
        if (!axil_known) begin
            axil_free = 1;
            axil_idle_required = 0;
        end
    endtask

    initial begin
        cycle = 0;
        core_low = '1;
        register_low = '1;
        core_in_reset = 1;
        register_in_reset = 1;
        core_known = 0;
        axil_known = 0;
        idle_allowed_until = -10;
        mask_from = NEVER;
        mask_until = -NEVER;
        overscan_errors = 0;
        lines_checked = 0;
        for (int i = 0; i < REGISTERS; i++) begin
            axil_value[i] = default_value(i);
            core_now[i] = default_value(i);
            core_old[i] = default_value(i);
            core_lo[i] = -1000;
            core_hi[i] = -1000;
            core_clean[i] = 1;
        end
        address_taken = 0;
        data_taken = 0;
        bow_shift = 3;
        for (int w = 0; w < WINDOWS; w++) begin
            delay[w] = 0;
            offset[w] = 0;
        end
        clear_figures();
        core_reset_entry(0);
        expect_valid = 0;
        expect_line_start = 0;
        expect_free = '1;
        expect_count = '0;
        expect_choice = '0;
        expect_idle_allowed = 1;
        expect_ready = 0;
        expect_ready_free = 1;
        axil_idle_required = 0;
        axil_free = 1;
        expect_bresp = 0;
        expect_rresp = 0;
        expect_rdata = 0;
        expect_rmask = 0;
        expect_rrange = 0;
        expect_rlow = 0;
        expect_rhigh = 0;
    end

    // Watch the ports half a cycle before each edge
    always @(negedge clk) begin
        longint next_edge;
        bit axil_edge;
        cycle++;
        next_edge = cycle + 1;
        axil_edge = !axil_clk;

        sample_core_reset(next_edge);
        if (axil_edge)
            sample_register_reset(next_edge);

        drive_outputs(cycle);
        predict_ready(next_edge);

        if (axil_edge)
            register_edge(next_edge);
        if (s_axis_tvalid && s_axis_tready && !core_in_reset)
            accept_column(next_edge, s_axis_tdata, s_axis_tuser, s_axis_tlast);
        written_at[next_edge % 64] = written;
    end

endmodule
