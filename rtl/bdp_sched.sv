// Read scheduler

module bdp_sched #(
    parameter int BEAMS = 16,
    localparam int WINDOWS = BEAMS + 2,
    localparam int ROWS = BEAMS + 8,
    localparam int BANKS = (ROWS + 3) / 4
) (
    input  logic                          clk,
    input  logic                          reset,

    input  logic [WINDOWS-1:0][1:0]       request_valid,
    input  logic [WINDOWS-1:0][1:0][2:0]  request_bank,
    input  logic [WINDOWS-1:0][1:0][8:0]  request_address,
    input  logic [WINDOWS-1:0]            request_cancel,

    input  logic                          column_valid,
    input  logic [2:0]                    column_phase,

    output logic [BANKS-1:0]              bank_read_enable,
    output logic [BANKS-1:0][8:0]         bank_read_address,
    output logic [BANKS-1:0]              bank_spare_enable,
    output logic [BANKS-1:0][8:0]         bank_spare_address,

    output logic [BANKS-1:0]              grant_valid,
    output logic [BANKS-1:0][4:0]         grant_window,
    output logic [BANKS-1:0]              grant_slot,
    output logic                          spare_valid,
    output logic [4:0]                    spare_window,
    output logic                          spare_slot,
    output logic [2:0]                    spare_bank,

    output logic                          underrun_event
);

    localparam int ENTRIES = 2 * WINDOWS;
    localparam bit SPLIT = (BANKS % 2) == 0;
    localparam int SIDE = SPLIT ? WINDOWS : ENTRIES;
    localparam int CLASSES = 8;
    localparam int LEAVES = 1 << $clog2(SIDE);

    // Map leaf i of bank b's pick to its table entry
    function automatic int entry_of(input int bank, input int leaf);
        return SPLIT ? 2 * leaf + bank % 2 : leaf;
    endfunction

    function automatic bit serves(input int bank, input int entry);
        return !SPLIT || bank % 2 == entry % 2;
    endfunction

    // Mark the lowest set bit, with a prefix OR of logarithmic depth
    function automatic logic [SIDE-1:0] lowest_set(input logic [SIDE-1:0] bits);
        logic [SIDE-1:0] below;
        below = bits;
        for (int span = 1; span < SIDE; span = 2 * span) begin
            below = below | (below << span);
        end
        return bits & ~(below << 1);
    endfunction

    // Mark the highest set bit the same way
    function automatic logic [SIDE-1:0] highest_set(input logic [SIDE-1:0] bits);
        logic [SIDE-1:0] above;
        above = bits;
        for (int span = 1; span < SIDE; span = 2 * span) begin
            above = above | (above >> span);
        end
        return bits & ~(above >> 1);
    endfunction

    // Count the set bits as a thermometer code, bit k for a count of at
    // least k, saturating at COUNT_LIMIT. Merging thermometers takes two gate
    // levels a stage, where binary adders would take a full adder each.
    localparam int COUNT_LIMIT = 11;

    function automatic logic [COUNT_LIMIT:1] count_set(input logic [SIDE-1:0] bits);
        logic [LEAVES-1:0][COUNT_LIMIT:1] partial;
        partial = '0;
        for (int i = 0; i < SIDE; i++) begin
            partial[i][1] = bits[i];
        end
        for (int span = 1; span < LEAVES; span = 2 * span) begin
            for (int i = 0; i + span < LEAVES; i = i + 2 * span) begin
                logic [COUNT_LIMIT:1] merged;
                merged = partial[i] | partial[i + span];
                for (int k = 2; k <= COUNT_LIMIT && k <= 2 * span; k++) begin
                    for (int low = k > span ? k - span : 1; low < k && low <= span; low++) begin
                        merged[k] = merged[k] | (partial[i][low] & partial[i + span][k - low]);
                    end
                end
                partial[i] = merged;
            end
        end
        return partial[0];
    endfunction

    // Request table, entry 2w+s for row slot s of window w. Age bit k stands
    // for age k, counted in cycles from the request's arrival at age 0.
    logic [ENTRIES-1:0]              pending;
    logic [ENTRIES-1:0][CLASSES:1]   entry_age;
    logic [ENTRIES-1:0][BANKS-1:0]   entry_bank;
    logic [ENTRIES-1:0][8:0]         entry_address;

    logic [ENTRIES-1:0]              incoming;
    logic [ENTRIES-1:0]              cancelled;
    logic [ENTRIES-1:0]              pick;
    logic [ENTRIES-1:0]              spare_candidate;
    logic [BANKS-1:0][CLASSES-1:0]   candidate_class;
    logic [BANKS-1:0][BANKS-1:0]     busier;

    assign incoming = request_valid;

    // Follow the packer's drain, which writes bank b in the drain cycles of
    // its parity that have a row for it. The one-hot copy keeps the packer's
    // counter out of the pick, and its coding keeps synthesis from merging it
    // with the packer's.
    logic [7:0]                      drain_slot;
    logic [BANKS-1:0]                write_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_slot <= '0;
        end else if (column_valid && column_phase == 3'd7) begin
            drain_slot <= 8'd1;
        end else begin
            drain_slot <= drain_slot << 1;
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            write_next[b] = 1'b0;
            for (int j = 0; j < 8; j++) begin
                if (j % 2 == b % 2 && b + BANKS * (j / 2) < ROWS) begin
                    write_next[b] = write_next[b] || drain_slot[j];
                end
            end
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            cancelled[e] = request_cancel[e / 2];
        end
    end

    // First pick stage, per bank. Port 1 takes the lowest entry of the oldest
    // age class. The spare candidate is the next request in age order: the
    // highest other entry of that class, or else the highest entry of the
    // next class. Taking it only from the oldest class leaves an overloaded
    // bank without a candidate once its backlog holds one request per class.
    // The backlog counts the bank's pending requests from the table's
    // registers alone, so that the count does not wait for the pick, and the
    // banks are ranked by it here, a stage ahead of the spare pick.
    logic [ENTRIES-1:0]              pick_now;
    logic [ENTRIES-1:0]              spare_now;
    logic [BANKS-1:0][CLASSES-1:0]   class_now;
    logic [BANKS-1:0][COUNT_LIMIT:1] backlog_now;
    logic [BANKS-1:0][BANKS-1:0]     busier_now;

    always_comb begin
        pick_now = '0;
        spare_now = '0;
        for (int b = 0; b < BANKS; b++) begin
            logic [SIDE-1:0][CLASSES-1:0] member;
            logic [LEAVES-1:0][CLASSES-1:0] occupied;
            logic [LEAVES-1:0][CLASSES-1:0] crowded;
            logic [CLASSES-1:0]           any;
            logic [CLASSES-1:0]           several;
            logic [CLASSES-1:0]           best;
            logic [CLASSES-1:0]           next;
            logic [SIDE-1:0]              in_best;
            logic [SIDE-1:0]              in_next;
            logic [SIDE-1:0]              first;
            logic [SIDE-1:0]              other;
            logic                         shared;

            // Hold back the last spare candidate while its port 0 is free,
            // because the second stage may issue it in this cycle. Otherwise
            // port 1 would pick it again and lose a read to the duplicate
            // check. A request at its last port 1 chance is never held.
            member = '0;
            for (int i = 0; i < SIDE; i++) begin
                int e;
                e = entry_of(b, i);
                member[i][0] = incoming[e] && request_bank[e / 2][e % 2] == 3'(b);
                for (int a = 1; a < CLASSES; a++) begin
                    member[i][a] = pending[e] && !cancelled[e] && entry_bank[e][b] && entry_age[e][a]
                                && !(spare_candidate[e] && !write_next[b] && a < CLASSES - 1);
                end
            end

            // Mark the classes with one member and those with two or more
            // in one tree, so that the class register does not wait for
            // the pick of the lowest entry
            occupied = '0;
            crowded = '0;
            for (int i = 0; i < SIDE; i++) begin
                occupied[i] = member[i];
            end
            for (int span = 1; span < LEAVES; span = 2 * span) begin
                for (int i = 0; i + span < LEAVES; i = i + 2 * span) begin
                    crowded[i] = crowded[i] | crowded[i + span] | (occupied[i] & occupied[i + span]);
                    occupied[i] = occupied[i] | occupied[i + span];
                end
            end
            any = occupied[0];
            several = crowded[0];

            // Find the oldest class and the one after it
            for (int a = 0; a < CLASSES; a++) begin
                logic one_above;
                logic two_above;
                one_above = 1'b0;
                two_above = 1'b0;
                for (int i = a + 1; i < CLASSES; i++) begin
                    one_above = one_above || any[i];
                    for (int j = i + 1; j < CLASSES; j++) begin
                        two_above = two_above || (any[i] && any[j]);
                    end
                end
                best[a] = any[a] && !one_above;
                next[a] = any[a] && one_above && !two_above;
            end

            for (int i = 0; i < SIDE; i++) begin
                in_best[i] = |(member[i] & best);
                in_next[i] = |(member[i] & next);
            end

            first = lowest_set(in_best);
            shared = |(several & best);
            if (shared) begin
                other = highest_set(in_best) & ~first;
            end else begin
                other = highest_set(in_next);
            end
            for (int i = 0; i < SIDE; i++) begin
                pick_now[entry_of(b, i)] = pick_now[entry_of(b, i)] || first[i];
                spare_now[entry_of(b, i)] = spare_now[entry_of(b, i)] || other[i];
            end
            class_now[b] = shared ? best : next;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_backlog
        logic [SIDE-1:0] waiting;

        always_comb begin
            for (int i = 0; i < SIDE; i++) begin
                waiting[i] = pending[entry_of(b, i)] && entry_bank[entry_of(b, i)][b];
            end
        end

        assign backlog_now[b] = count_set(waiting);
    end

    // Rank each pair of banks by backlog, the lower bank first on a tie
    always_comb begin
        busier_now = '0;
        for (int b = 0; b < BANKS; b++) begin
            for (int j = b + 1; j < BANKS; j++) begin
                busier_now[b][j] = !(|(backlog_now[j] & ~backlog_now[b]));
                busier_now[j][b] = !busier_now[b][j];
            end
        end
    end


    always_ff @(posedge clk) begin
        if (reset) begin
            pick <= '0;
            spare_candidate <= '0;
        end else begin
            pick <= pick_now;
            spare_candidate <= spare_now;
        end
        candidate_class <= class_now;
        busier <= busier_now;
    end

    // Second pick stage: port 1 reads of the registered picks
    logic [ENTRIES-1:0]              spare_last;
    logic [ENTRIES-1:0]              read_issue;
    logic [BANKS-1:0]                read_enable_next;
    logic [BANKS-1:0]                read_load;
    logic [BANKS-1:0][8:0]           read_address_next;

    // Drop a port 1 read whose entry went out on the spare bus at the last
    // edge, because the first stage could not see that spare issue in time.
    assign read_issue = pick & ~spare_last & ~cancelled;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            read_enable_next[b] = 1'b0;
            read_load[b] = 1'b0;
            read_address_next[b] = '0;
            for (int i = 0; i < SIDE; i++) begin
                int e;
                e = entry_of(b, i);
                read_enable_next[b] = read_enable_next[b] || (read_issue[e] && entry_bank[e][b]);
                read_load[b] = read_load[b] || (pick[e] && entry_bank[e][b]);
                read_address_next[b] = read_address_next[b]
                                     | ({9{pick[e] && entry_bank[e][b]}} & entry_address[e]);
            end
        end
    end

    // Second pick stage: one spare read among the banks whose port 0 is free
    logic [BANKS-1:0]                spare_ready;
    logic [BANKS-1:0][BANKS-1:0]     beats;
    logic [BANKS-1:0]                spare_chosen;
    logic [ENTRIES-1:0]              spare_issue;
    logic                            spare_next;
    logic [2:0]                      spare_bank_next;
    logic [8:0]                      spare_address_next;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic waiting;
            waiting = 1'b0;
            for (int i = 0; i < SIDE; i++) begin
                int e;
                e = entry_of(b, i);
                waiting = waiting || (spare_candidate[e] && entry_bank[e][b] && !spare_last[e] && !cancelled[e]);
            end
            spare_ready[b] = waiting && !write_next[b];
        end
    end

    // Rank the candidates by their age class, then by backlog, since of two
    // banks with one deadline the busier one runs out of port 1 reads first.
    // The lower bank wins a full tie.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int j = 0; j < BANKS; j++) begin
                logic [CLASSES-1:0] younger;
                logic               same;
                for (int a = 0; a < CLASSES; a++) begin
                    younger[a] = |(candidate_class[j] & ((CLASSES'(1) << a) - CLASSES'(1)));
                end
                same = |(candidate_class[b] & candidate_class[j]);
                beats[b][j] = |(candidate_class[b] & younger) || (same && busier[b][j]);
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            spare_chosen[b] = spare_ready[b];
            for (int j = 0; j < BANKS; j++) begin
                if (j != b) begin
                    spare_chosen[b] = spare_chosen[b] && (!spare_ready[j] || beats[b][j]);
                end
            end
        end

        spare_next = |spare_chosen;
        spare_bank_next = '0;
        for (int b = 0; b < BANKS; b++) begin
            spare_bank_next = spare_bank_next | ({3{spare_chosen[b]}} & 3'(b));
        end

        spare_address_next = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            spare_issue[e] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
                if (serves(b, e)) begin
                    spare_issue[e] = spare_issue[e] || (spare_candidate[e] && spare_chosen[b] && entry_bank[e][b]);
                end
            end
            spare_address_next = spare_address_next | ({9{spare_issue[e]}} & entry_address[e]);
        end
    end

    // Update the table
    logic [ENTRIES-1:0] expired;
    logic [ENTRIES-1:0] dropped;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            expired[e] = entry_age[e][CLASSES];
        end
        dropped = pending & expired & ~spare_issue & ~cancelled;
    end

    // A spare issue of an expiring entry can meet a new request for the same
    // row slot, so the duplicate check must not follow it to the new entry.
    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= '0;
            spare_last <= '0;
            underrun_event <= 1'b0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (incoming[e]) begin
                    pending[e] <= !pick_now[e];
                end else begin
                    pending[e] <= pending[e] && !pick_now[e] && !spare_issue[e] && !cancelled[e] && !expired[e];
                end
            end
            spare_last <= spare_issue & ~incoming;
            underrun_event <= |dropped;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (incoming[e]) begin
                entry_age[e] <= CLASSES'(1);
                for (int b = 0; b < BANKS; b++) begin
                    entry_bank[e][b] <= serves(b, e) && request_bank[e / 2][e % 2] == 3'(b);
                end
                entry_address[e] <= request_address[e / 2][e % 2];
            end else begin
                entry_age[e] <= entry_age[e] << 1;
            end
        end
    end

    // Register the bank ports, which the SRAM captures one edge later
    logic [2:0] spare_bank_last;
    logic [8:0] spare_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_read_enable <= '0;
            bank_spare_enable <= '0;
        end else begin
            bank_read_enable <= read_enable_next;
            bank_spare_enable <= spare_chosen;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (read_load[b]) begin
                bank_read_address[b] <= read_address_next[b];
            end
        end
        if (spare_next) begin
            spare_address <= spare_address_next;
            spare_bank_last <= spare_bank_next;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_spare_address
        assign bank_spare_address[b] = spare_address;
    end

    // Follow each read to the windows
    logic [ENTRIES-1:0]      granted;
    logic [ENTRIES-1:0][2:0] source;

    always_ff @(posedge clk) begin
        if (reset) begin
            granted <= '0;
        end else begin
            granted <= read_issue | spare_issue;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            source[e] <= 3'(BANKS);
            for (int b = 0; b < BANKS; b++) begin
                if (serves(b, e) && read_issue[e] && entry_bank[e][b]) begin
                    source[e] <= 3'(b);
                end
            end
        end
        spare_bank <= spare_bank_last;
    end

    // Tag each bank's read and the spare read with the window and row slot.
    // Each window decodes the buses into its select registers at the edge at
    // which the read registers take the data.
    logic [BANKS-1:0]      grant_valid_next;
    logic [BANKS-1:0][4:0] grant_window_next;
    logic [BANKS-1:0]      grant_slot_next;
    logic                  spare_valid_next;
    logic [4:0]            spare_window_next;
    logic                  spare_slot_next;

    always_comb begin
        grant_valid_next = '0;
        grant_window_next = '0;
        grant_slot_next = '0;
        spare_valid_next = 1'b0;
        spare_window_next = '0;
        spare_slot_next = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            logic from_spare;
            from_spare = granted[e] && source[e] == 3'(BANKS);
            for (int b = 0; b < BANKS; b++) begin
                if (serves(b, e)) begin
                    logic from_bank;
                    from_bank = granted[e] && source[e] == 3'(b);
                    grant_valid_next[b] = grant_valid_next[b] || from_bank;
                    grant_window_next[b] = grant_window_next[b] | ({5{from_bank}} & 5'(e / 2));
                    grant_slot_next[b] = grant_slot_next[b] || (from_bank && e % 2 == 1);
                end
            end
            spare_valid_next = spare_valid_next || from_spare;
            spare_window_next = spare_window_next | ({5{from_spare}} & 5'(e / 2));
            spare_slot_next = spare_slot_next || (from_spare && e % 2 == 1);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_valid <= '0;
            spare_valid <= 1'b0;
        end else begin
            grant_valid <= grant_valid_next;
            spare_valid <= spare_valid_next;
        end
        grant_window <= grant_window_next;
        grant_slot <= grant_slot_next;
        spare_window <= spare_window_next;
        spare_slot <= spare_slot_next;
    end

endmodule
