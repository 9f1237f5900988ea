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

    input  logic [BANKS-1:0]              write_next,

    output logic [BANKS-1:0]              bank_read_enable,
    output logic [BANKS-1:0][8:0]         bank_read_address,
    output logic [BANKS-1:0]              bank_spare_enable,
    output logic [BANKS-1:0][8:0]         bank_spare_address,

    output logic [WINDOWS-1:0][1:0]       load,
    output logic [WINDOWS-1:0][1:0][2:0]  load_source,
    output logic [2:0]                    spare_bank,

    output logic                          underrun_event
);

    localparam int ENTRIES = 2 * WINDOWS;
    localparam int AGES = 8;
    localparam bit SPLIT = (BANKS % 2) == 0;

    // Pick the lowest set bit through a parallel prefix
    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] seen;
        seen = request;
        for (int span = 1; span < ENTRIES; span = span * 2) begin
            seen = seen | (seen << span);
        end
        return request & ~(seen << 1);
    endfunction

    // Request table, entry 2w+s for row slot s of window w
    logic [ENTRIES-1:0]      pending;
    logic [ENTRIES-1:0][2:0] entry_bank;
    logic [ENTRIES-1:0][8:0] entry_address;
    logic [ENTRIES-1:0][2:0] entry_age;

    logic [ENTRIES-1:0]      incoming;
    logic [ENTRIES-1:0][2:0] incoming_bank;
    logic [ENTRIES-1:0][8:0] incoming_address;

    assign incoming = request_valid;
    assign incoming_bank = request_bank;
    assign incoming_address = request_address;

    // Requests in play this cycle
    logic [ENTRIES-1:0]            live;
    logic [ENTRIES-1:0][BANKS-1:0] on_bank;
    logic [ENTRIES-1:0][AGES-1:0]  age_class;
    logic [ENTRIES-1:0][8:0]       address;
    logic [ENTRIES-1:0][2:0]       bank_number;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            live[e] = pending[e] && !request_cancel[e / 2];
            address[e] = incoming[e] ? incoming_address[e] : entry_address[e];
            bank_number[e] = incoming[e] ? incoming_bank[e] : entry_bank[e];
            for (int b = 0; b < BANKS; b++) begin
                if (!SPLIT || (b % 2) == (e % 2)) begin
                    on_bank[e][b] = (live[e] && entry_bank[e] == 3'(b))
                                 || (incoming[e] && incoming_bank[e] == 3'(b));
                end else begin
                    on_bank[e][b] = 1'b0;
                end
            end
            age_class[e][0] = incoming[e];
            for (int a = 1; a < AGES; a++) begin
                age_class[e][a] = live[e] && entry_age[e] == 3'(a);
            end
        end
    end

    // Find the oldest age on each bank
    logic [BANKS-1:0][AGES-1:0] present;
    logic [BANKS-1:0][AGES-1:0] oldest;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int a = 0; a < AGES; a++) begin
                present[b][a] = 1'b0;
                for (int e = 0; e < ENTRIES; e++) begin
                    present[b][a] = present[b][a] || (on_bank[e][b] && age_class[e][a]);
                end
            end
            for (int a = 0; a < AGES; a++) begin
                oldest[b][a] = present[b][a];
                for (int older = a + 1; older < AGES; older++) begin
                    oldest[b][a] = oldest[b][a] && !present[b][older];
                end
            end
        end
    end

    // Grant port 1 to the oldest entry of each bank, lower window first
    logic [BANKS-1:0][ENTRIES-1:0] bank_candidate;
    logic [BANKS-1:0][ENTRIES-1:0] bank_grant;
    logic [ENTRIES-1:0]            read_grant;
    logic [BANKS-1:0]              read_enable_next;
    logic [BANKS-1:0][8:0]         read_address_next;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                bank_candidate[b][e] = on_bank[e][b] && |(age_class[e] & oldest[b]);
            end
            bank_grant[b] = lowest(bank_candidate[b]);
            read_enable_next[b] = |present[b];
            read_address_next[b] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                read_address_next[b] = read_address_next[b] | ({9{bank_grant[b][e]}} & address[e]);
            end
        end
        read_grant = '0;
        for (int b = 0; b < BANKS; b++) begin
            read_grant = read_grant | bank_grant[b];
        end
    end

    // Offer the spare read to the oldest entry left on a bank with a free port 0
    logic [ENTRIES-1:0] left;
    logic [AGES-1:0]    spare_present;
    logic [AGES-1:0]    spare_oldest;
    logic [ENTRIES-1:0] spare_candidate;
    logic [ENTRIES-1:0] spare_grant;
    logic [BANKS-1:0]   spare_enable_next;
    logic [8:0]         spare_address_next;
    logic [2:0]         spare_bank_next;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            left[e] = !read_grant[e] && |(on_bank[e] & ~write_next);
        end
        for (int a = 0; a < AGES; a++) begin
            spare_present[a] = 1'b0;
            for (int e = 0; e < ENTRIES; e++) begin
                spare_present[a] = spare_present[a] || (left[e] && age_class[e][a]);
            end
        end
        for (int a = 0; a < AGES; a++) begin
            spare_oldest[a] = spare_present[a];
            for (int older = a + 1; older < AGES; older++) begin
                spare_oldest[a] = spare_oldest[a] && !spare_present[older];
            end
        end
        for (int e = 0; e < ENTRIES; e++) begin
            spare_candidate[e] = left[e] && |(age_class[e] & spare_oldest);
        end
        spare_grant = lowest(spare_candidate);
        spare_enable_next = '0;
        spare_address_next = '0;
        spare_bank_next = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            spare_enable_next = spare_enable_next | ({BANKS{spare_grant[e]}} & on_bank[e]);
            spare_address_next = spare_address_next | ({9{spare_grant[e]}} & address[e]);
            spare_bank_next = spare_bank_next | ({3{spare_grant[e]}} & bank_number[e]);
        end
    end

    // Serve the stored entries that match a read granted at the last edge
    logic       spare_last;
    logic [2:0] spare_last_bank;
    logic [8:0] spare_last_address;
    logic [ENTRIES-1:0] read_match;
    logic [ENTRIES-1:0] spare_match;
    logic [ENTRIES-1:0] duplicate;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            read_match[e] = 1'b0;
            for (int b = 0; b < BANKS; b++) begin
                if (!SPLIT || (b % 2) == (e % 2)) begin
                    read_match[e] = read_match[e]
                                 || (entry_bank[e] == 3'(b) && bank_read_enable[b]
                                     && bank_read_address[b] == entry_address[e]);
                end
            end
            read_match[e] = read_match[e] && live[e];
            spare_match[e] = live[e] && spare_last && spare_last_bank == entry_bank[e]
                          && spare_last_address == entry_address[e];
            duplicate[e] = read_match[e] || spare_match[e];
        end
    end

    // Update the table
    logic [ENTRIES-1:0] served_now;
    logic [ENTRIES-1:0] last_chance;
    logic [ENTRIES-1:0] dropped;

    always_comb begin
        served_now = read_grant | spare_grant;
        for (int e = 0; e < ENTRIES; e++) begin
            last_chance[e] = entry_age[e] == 3'(AGES - 1);
        end
        dropped = live & last_chance & ~served_now & ~duplicate;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= '0;
            underrun_event <= 1'b0;
        end else begin
            pending <= (live & ~last_chance & ~served_now & ~duplicate) | (incoming & ~served_now);
            underrun_event <= |dropped;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (incoming[e]) begin
                entry_bank[e] <= incoming_bank[e];
                entry_address[e] <= incoming_address[e];
                entry_age[e] <= 3'd1;
            end else begin
                entry_age[e] <= entry_age[e] + 3'd1;
            end
        end
    end

    // Register the bank ports, which the SRAM captures one edge later
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_read_enable <= '0;
            bank_spare_enable <= '0;
            spare_last <= 1'b0;
        end else begin
            bank_read_enable <= read_enable_next;
            bank_spare_enable <= spare_enable_next;
            spare_last <= |spare_grant;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (read_enable_next[b]) begin
                bank_read_address[b] <= read_address_next[b];
            end
        end
        if (|spare_grant) begin
            spare_last_address <= spare_address_next;
            spare_last_bank <= spare_bank_next;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_spare_address
        assign bank_spare_address[b] = spare_last_address;
    end

    // Follow each read to the crossbar, two edges behind the grant
    logic [ENTRIES-1:0] granted_read;
    logic [ENTRIES-1:0] granted_spare;
    logic [ENTRIES-1:0] served;
    logic [ENTRIES-1:0] served_spare;
    logic [ENTRIES-1:0] load_next;
    logic [2:0]         spare_bank_delay;

    // A grant to an entry that the last read already serves is a repeat read of
    // the same word, so its own load is dropped to keep one load per request.
    always_ff @(posedge clk) begin
        if (reset) begin
            granted_read <= '0;
            granted_spare <= '0;
            served <= '0;
            served_spare <= '0;
            load_next <= '0;
        end else begin
            granted_read <= read_grant & ~duplicate;
            granted_spare <= spare_grant & ~duplicate;
            served <= granted_read | granted_spare | duplicate;
            served_spare <= granted_spare | (spare_match & ~read_match);
            load_next <= served;
        end
    end

    logic [ENTRIES-1:0][2:0] source_next;

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            source_next[e] <= served_spare[e] ? 3'(BANKS) : entry_bank[e];
        end
        spare_bank_delay <= spare_last_bank;
        spare_bank <= spare_bank_delay;
    end

    assign load = load_next;
    assign load_source = source_next;

endmodule
