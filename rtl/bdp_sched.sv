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
    localparam bit SPLIT = (BANKS % 2) == 0;
    localparam int LEAVES = 64;

    // Pick the oldest valid leaf, the left one on equal age, and carry its bank and
    // address up the tree. Unused leaves are constant and drop out in synthesis.
    typedef struct packed {
        logic       valid;
        logic [2:0] age;
        logic [2:0] bank;
        logic [8:0] address;
    } leaf_t;

    typedef struct packed {
        logic [LEAVES-1:0] grant;
        logic              valid;
        logic [2:0]        bank;
        logic [8:0]        address;
    } pick_t;

    function automatic pick_t oldest_first(input leaf_t [LEAVES-1:0] leaf);
        leaf_t [2*LEAVES-1:1] node;
        logic  [LEAVES-1:1]   take_left;
        logic  [2*LEAVES-1:1] chosen;
        pick_t                result;
        for (int i = 0; i < LEAVES; i++) begin
            node[LEAVES + i] = leaf[i];
        end
        for (int i = LEAVES - 1; i >= 1; i--) begin
            take_left[i] = {node[2 * i].valid, node[2 * i].age}
                        >= {node[2 * i + 1].valid, node[2 * i + 1].age};
            node[i] = take_left[i] ? node[2 * i] : node[2 * i + 1];
        end
        chosen[1] = node[1].valid;
        for (int i = 1; i < LEAVES; i++) begin
            chosen[2 * i] = chosen[i] && take_left[i];
            chosen[2 * i + 1] = chosen[i] && !take_left[i];
        end
        for (int i = 0; i < LEAVES; i++) begin
            result.grant[i] = chosen[LEAVES + i];
        end
        result.valid = node[1].valid;
        result.bank = node[1].bank;
        result.address = node[1].address;
        return result;
    endfunction

    // Request table, entry 2w+s for row slot s of window w
    logic [ENTRIES-1:0]      pending;
    logic [ENTRIES-1:0][2:0] entry_age;
    logic [ENTRIES-1:0][2:0] entry_bank;
    logic [ENTRIES-1:0][8:0] entry_address;

    logic [ENTRIES-1:0]      incoming;
    logic [ENTRIES-1:0][2:0] incoming_bank;
    logic [ENTRIES-1:0][8:0] incoming_address;

    assign incoming = request_valid;
    assign incoming_bank = request_bank;
    assign incoming_address = request_address;

    // Requests in play this cycle, a new one at age 0
    logic [ENTRIES-1:0]      live;
    logic [ENTRIES-1:0]      eligible;
    logic [ENTRIES-1:0][2:0] age;
    logic [ENTRIES-1:0][2:0] bank;
    logic [ENTRIES-1:0][8:0] address;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            live[e] = pending[e] && !request_cancel[e / 2];
            eligible[e] = live[e] || incoming[e];
            age[e] = incoming[e] ? 3'd0 : entry_age[e];
            bank[e] = incoming[e] ? incoming_bank[e] : entry_bank[e];
            address[e] = incoming[e] ? incoming_address[e] : entry_address[e];
        end
    end

    // Grant port 1 of each bank to its oldest request. With an even bank count
    // only the row slots of the bank's parity can ask for it.
    logic [BANKS-1:0]         read_enable_next;
    logic [BANKS-1:0][8:0]    read_address_next;
    logic [ENTRIES-1:0]       read_grant;

    always_comb begin
        read_grant = '0;
        for (int b = 0; b < BANKS; b++) begin
            leaf_t [LEAVES-1:0] leaf;
            /* verilator lint_off UNUSEDSIGNAL */
            pick_t              pick;
            /* verilator lint_on UNUSEDSIGNAL */
            leaf = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                if (!SPLIT || (e % 2) == (b % 2)) begin
                    leaf[SPLIT ? e / 2 : e].valid = eligible[e] && bank[e] == 3'(b);
                    leaf[SPLIT ? e / 2 : e].age = age[e];
                    leaf[SPLIT ? e / 2 : e].address = address[e];
                end
            end
            pick = oldest_first(leaf);
            read_enable_next[b] = pick.valid;
            read_address_next[b] = pick.address;
            for (int e = 0; e < ENTRIES; e++) begin
                if (!SPLIT || (e % 2) == (b % 2)) begin
                    read_grant[e] = read_grant[e] || pick.grant[SPLIT ? e / 2 : e];
                end
            end
        end
    end

    // Offer the spare read to the oldest request left on a bank with a free port 0
    logic [ENTRIES-1:0] spare_grant;
    logic               spare_next;
    logic [2:0]         spare_bank_next;
    logic [8:0]         spare_address_next;

    always_comb begin
        leaf_t [LEAVES-1:0] leaf;
        pick_t              pick;
        leaf = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            leaf[e].valid = eligible[e] && !read_grant[e] && !write_next[bank[e]];
            leaf[e].age = age[e];
            leaf[e].bank = bank[e];
            leaf[e].address = address[e];
        end
        pick = oldest_first(leaf);
        spare_grant = pick.grant[ENTRIES-1:0];
        spare_next = pick.valid;
        spare_bank_next = pick.bank;
        spare_address_next = pick.address;
    end

    // Update the table
    logic [ENTRIES-1:0] served;
    logic [ENTRIES-1:0] last_chance;
    logic [ENTRIES-1:0] dropped;

    always_comb begin
        served = read_grant | spare_grant;
        for (int e = 0; e < ENTRIES; e++) begin
            last_chance[e] = entry_age[e] == 3'd7;
        end
        dropped = live & last_chance & ~served;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= '0;
            underrun_event <= 1'b0;
        end else begin
            pending <= (live & ~last_chance & ~served) | (incoming & ~served);
            underrun_event <= |dropped;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (incoming[e]) begin
                entry_bank[e] <= incoming_bank[e];
                entry_address[e] <= incoming_address[e];
            end
            entry_age[e] <= age[e] + 3'd1;
        end
    end

    // Register the bank ports, which the SRAM captures one edge later
    logic [2:0] spare_bank_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_read_enable <= '0;
            bank_spare_enable <= '0;
        end else begin
            bank_read_enable <= read_enable_next;
            for (int b = 0; b < BANKS; b++) begin
                bank_spare_enable[b] <= spare_next && spare_bank_next == 3'(b);
            end
        end
    end

    logic [8:0] spare_address;

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (read_enable_next[b]) begin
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

    // Follow each read to the crossbar, two edges behind the grant
    logic [ENTRIES-1:0]      granted;
    logic [ENTRIES-1:0]      granted_late;
    logic [ENTRIES-1:0][2:0] source;
    logic [ENTRIES-1:0][2:0] source_late;
    logic [2:0]              spare_bank_late;

    always_ff @(posedge clk) begin
        if (reset) begin
            granted <= '0;
            granted_late <= '0;
            load <= '0;
        end else begin
            granted <= served;
            granted_late <= granted;
            load <= granted_late;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            source[e] <= read_grant[e] ? bank[e] : 3'(BANKS);
        end
        source_late <= source;
        load_source <= source_late;
        spare_bank_late <= spare_bank_last;
        spare_bank <= spare_bank_late;
    end

endmodule
