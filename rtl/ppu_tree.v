// Tree combiner

module ppu_tree #(
    parameter FIRST_LEVEL = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire [4:0]  log_rows,

    input  wire        child_reserve,
    output reg         child_slot_free,
    input  wire        child_write,
    input  wire [3:0]  child_index,
    input  wire [63:0] child_word,

    output wire        first_valid,
    output reg         first_use_beta,
    output reg  [30:0] first_b,
    output reg  [30:0] first_c,
    output wire        first_level_next_valid,
    output wire [4:0]  first_level_next,

    output wire        second_valid,
    output wire [30:0] second_b,
    output wire        second_level_next_valid,
    output wire [4:0]  second_level_next,

    input  wire        lane2_valid,
    input  wire [30:0] lane2_result,
    input  wire        lane3_valid,
    input  wire [30:0] lane3_result,

    output wire        word0_push,
    output wire        word0_macro,
    output wire [7:0]  word0_address,
    output wire [63:0] word0_data,
    output wire        middle_push,
    output wire        middle_macro,
    output wire [7:0]  middle_address,
    output wire [63:0] middle_data,
    output wire        child_push,
    output wire        child_macro,
    output wire [7:0]  child_address,
    output wire [63:0] child_data,
    output wire        read_request,
    output wire        read_macro,
    output wire [7:0]  read_address,
    input  wire        read_grant,
    input  wire [63:0] read_data,

    output reg         coef_valid,
    output reg  [30:0] coef_data,
    output reg         coef_last,
    input  wire        coef_ready
);

    // Slot layout
    localparam TOP_LEVEL = 24;
    localparam CHILD_LEVEL = FIRST_LEVEL - 1;
    localparam LEVELS = TOP_LEVEL - FIRST_LEVEL + 1;

    function integer slot_count;
        input integer level;
        begin
            if (level == 1)
                slot_count = 32;
            else if (level == 2)
                slot_count = 8;
            else if (level <= 4)
                slot_count = 4;
            else
                slot_count = 2;
        end
    endfunction

    function integer word_count;
        input integer level;
        begin
            word_count = level / 2 + 1;
        end
    endfunction

    function integer level_base;
        input integer level;
        integer lower;
        begin
            level_base = 0;
            for (lower = level - 2; lower >= 1; lower = lower - 2)
                level_base = level_base + slot_count(lower) * word_count(lower);
        end
    endfunction

    function integer slot_base;
        input integer level;
        input integer slot;
        begin
            slot_base = level_base(level) + slot * word_count(level);
        end
    endfunction

    function integer slot_offset;
        input integer level;
        integer lower;
        begin
            slot_offset = 0;
            for (lower = CHILD_LEVEL; lower < level; lower = lower + 1)
                slot_offset = slot_offset + slot_count(lower);
        end
    endfunction

    function integer index_width;
        input integer count;
        integer width;
        begin
            index_width = 1;
            for (width = 1; (1 << width) < count; width = width + 1)
                index_width = width + 1;
        end
    endfunction

    localparam SLOTS = slot_offset(TOP_LEVEL + 1);
    localparam ID_BITS = index_width(SLOTS);
    localparam CHILD_SLOTS = slot_count(CHILD_LEVEL);
    localparam CHILD_SLOT_BITS = index_width(CHILD_SLOTS);
    localparam integer CHILD_OFFSET_VALUE = slot_offset(CHILD_LEVEL);
    localparam integer CHILD_BASE_VALUE = slot_base(CHILD_LEVEL, 0);
    localparam integer CHILD_WORDS_VALUE = word_count(CHILD_LEVEL);
    localparam integer CHILD_LAST_VALUE = CHILD_WORDS_VALUE - 1;
    localparam [ID_BITS-1:0] CHILD_OFFSET = CHILD_OFFSET_VALUE[ID_BITS-1:0];
    localparam [7:0] CHILD_BASE = CHILD_BASE_VALUE[7:0];
    localparam [7:0] CHILD_WORDS = CHILD_WORDS_VALUE[7:0];
    localparam [3:0] CHILD_LAST_WORD = CHILD_LAST_VALUE[3:0];
    localparam [CHILD_SLOT_BITS-1:0] CHILD_ONE = 1;
    localparam integer CHILD_LAST_SLOT_VALUE = CHILD_SLOTS - 1;
    localparam [CHILD_SLOT_BITS-1:0] CHILD_LAST_SLOT = CHILD_LAST_SLOT_VALUE[CHILD_SLOT_BITS-1:0];
    localparam PAIR_DEPTH = 4;
    localparam BUFFER_DEPTH = 2;
    localparam CHILD_MACRO = CHILD_LEVEL % 2;
    localparam CANDIDATE_BITS = 5 + 2 * ID_BITS + 16;

    localparam OP_PAIR = 2'd0;
    localparam OP_HIGH = 2'd1;
    localparam OP_TOP = 2'd2;
    localparam OP_END = 2'd3;

    localparam EGRESS_IDLE = 3'd0;
    localparam EGRESS_READ = 3'd1;
    localparam EGRESS_WAIT = 3'd2;
    localparam EGRESS_LOW = 3'd3;
    localparam EGRESS_HIGH = 3'd4;
    localparam EGRESS_TOP = 3'd5;
    localparam EGRESS_DRAIN = 3'd6;

    integer tag_stage;
    integer tag_data_stage;
    integer line_stage;
    integer wave_stage;
    integer wave_data_stage;
    integer candidate;
    integer root_level;

    // Instance state
    reg        busy;
    reg [4:0]  instance_levels;
    reg [ID_BITS-1:0] root_id;
    reg [7:0]  root_base;
    reg [3:0]  root_last_word;

    // Slot state
    reg  [SLOTS-1:0] slot_reserved;
    reg  [SLOTS-1:0] slot_valid;
    wire [SLOTS-1:0] reserve_hit;
    wire [SLOTS-1:0] release_hit;
    wire [SLOTS-1:0] claim_hit;
    wire [SLOTS-1:0] valid_hit;

    // Node selection
    wire [LEVELS-1:0] level_ready;
    wire [LEVELS-1:0] lower_ready;
    wire [LEVELS-1:0] select_level;
    wire [LEVELS*CANDIDATE_BITS-1:0] candidates;
    wire [LEVELS*(ID_BITS+12)-1:0] root_candidates;
    wire [LEVELS-1:0] root_match;
    reg  [CANDIDATE_BITS-1:0] selected;
    reg  [ID_BITS+11:0] root_selected;
    reg                  sel_valid;
    reg  [4:0]           sel_level;
    reg  [ID_BITS-1:0]   sel_parent_id;
    reg  [7:0]           sel_parent_base;
    reg  [ID_BITS-1:0]   sel_left_id;
    reg  [7:0]           sel_left_base;

    // Fetch sequencer
    reg                 fetch_active;
    reg                 fetch_side;
    reg  [3:0]          fetch_pair;
    reg  [3:0]          fetch_last_pair;
    reg  [7:0]          fetch_address;
    reg  [7:0]          fetch_step;
    reg  [4:0]          fetch_level;
    reg  [ID_BITS-1:0]  fetch_parent_id;
    reg  [7:0]          fetch_parent_base;
    reg  [ID_BITS-1:0]  fetch_left_id;
    reg  [2:0]          credits_used;
    reg                 credits_full;

    // Read return tags
    reg                 tag_valid [1:3];
    reg                 tag_egress [1:3];
    reg                 tag_side [1:3];
    reg                 tag_first [1:3];
    reg                 tag_last [1:3];
    reg  [3:0]          tag_pair [1:3];
    reg  [4:0]          tag_level [1:3];
    reg  [ID_BITS-1:0]  tag_parent_id [1:3];
    reg  [7:0]          tag_parent_base [1:3];
    reg  [61:0]         left_hold;

    // Pair queue, a head register in front of a small buffer
    reg                 head_valid;
    reg  [61:0]         head_left;
    reg  [61:0]         head_right;
    reg                 head_first;
    reg                 head_last;
    reg  [3:0]          head_index;
    reg  [4:0]          head_level;
    reg  [ID_BITS-1:0]  head_parent_id;
    reg  [7:0]          head_parent_base;

    // Pair buffer, one clock gate an entry
    reg  [61:0]         buffer_left [0:BUFFER_DEPTH-1];
    reg  [61:0]         buffer_right [0:BUFFER_DEPTH-1];
    reg                 buffer_first [0:BUFFER_DEPTH-1];
    reg                 buffer_last [0:BUFFER_DEPTH-1];
    reg  [3:0]          buffer_index [0:BUFFER_DEPTH-1];
    reg  [4:0]          buffer_level [0:BUFFER_DEPTH-1];
    reg  [ID_BITS-1:0]  buffer_parent_id [0:BUFFER_DEPTH-1];
    reg  [7:0]          buffer_parent_base [0:BUFFER_DEPTH-1];
    reg                 buffer_write;
    reg                 buffer_read;
    reg  [1:0]          buffer_count;

    // Op generator
    reg  [1:0]          op_state;
    reg  [30:0]         previous_right;
    reg  [30:0]         top_left;
    reg  [30:0]         top_right;

    // Op tags, stage 0 at issue on lane 2, stage 10 at its result
    reg                 line_first [0:10];
    reg                 line_middle [0:10];
    reg                 line_end [0:10];
    reg  [30:0]         line_right [0:10];
    reg  [4:0]          line_level [0:10];
    reg  [7:0]          line_address [0:10];
    reg  [ID_BITS-1:0]  line_parent_id [0:10];
    reg                 line_high [0:10];
    reg                 line_last [0:10];

    // Second-wave tags, stage 11 after issue on lane 3, stage 20 at its result
    reg                 wave_valid [11:20];
    reg                 wave_macro [11:20];
    reg  [7:0]          wave_address [11:20];
    reg  [ID_BITS-1:0]  wave_parent_id [11:20];
    reg                 wave_high [11:20];
    reg                 wave_last [11:20];

    // Result pairing
    reg  [30:0]         word0_hold;
    reg  [30:0]         middle_hold;

    // Child port
    reg  [CHILD_SLOT_BITS-1:0] child_reserve_slot;
    reg  [CHILD_SLOT_BITS-1:0] child_write_slot;
    reg  [7:0]                 child_write_base;

    // Egress
    reg  [2:0]          egress_state;
    reg  [3:0]          egress_word;
    reg  [7:0]          egress_address;
    reg  [30:0]         egress_top;
    reg                 root_ready;

    // Latch the instance size
    wire instance_levels_clock;

    ppu_clock_gate instance_levels_gate (
        .clk         (clk),
        .enable      (rst | start),
        .test_enable (scan_en),
        .gated_clk   (instance_levels_clock)
    );

    always @(posedge instance_levels_clock) begin
        if (rst)
            instance_levels <= 5'd0;
        else
            instance_levels <= log_rows;
    end

    // Engine levels
    genvar level_gen;
    genvar slot_gen;
    generate
        for (level_gen = FIRST_LEVEL; level_gen <= TOP_LEVEL; level_gen = level_gen + 1) begin : gen_level
            localparam POSITION = level_gen - FIRST_LEVEL;
            localparam OWN_SLOTS = slot_count(level_gen);
            localparam BELOW_SLOTS = slot_count(level_gen - 1);
            localparam OWN_BITS = index_width(OWN_SLOTS);
            localparam BELOW_BITS = index_width(BELOW_SLOTS);
            localparam INDEX_BITS = (OWN_BITS > BELOW_BITS - 1) ? OWN_BITS : BELOW_BITS - 1;
            localparam integer OWN_OFFSET_VALUE = slot_offset(level_gen);
            localparam integer BELOW_OFFSET_VALUE = slot_offset(level_gen - 1);
            localparam integer OWN_BASE_VALUE = slot_base(level_gen, 0);
            localparam integer BELOW_BASE_VALUE = slot_base(level_gen - 1, 0);
            localparam integer OWN_WORDS_VALUE = word_count(level_gen);
            localparam integer BELOW_WORDS_VALUE = word_count(level_gen - 1);
            localparam integer LAST_WORD_VALUE = OWN_WORDS_VALUE - 1;
            localparam integer LEVEL_VALUE = level_gen;
            localparam [ID_BITS-1:0] OWN_OFFSET = OWN_OFFSET_VALUE[ID_BITS-1:0];
            localparam [ID_BITS-1:0] BELOW_OFFSET = BELOW_OFFSET_VALUE[ID_BITS-1:0];
            localparam [7:0] OWN_BASE = OWN_BASE_VALUE[7:0];
            localparam [7:0] BELOW_BASE = BELOW_BASE_VALUE[7:0];
            localparam [7:0] OWN_WORDS = OWN_WORDS_VALUE[7:0];
            localparam [7:0] BELOW_WORDS = BELOW_WORDS_VALUE[7:0];
            localparam [4:0] LEVEL = LEVEL_VALUE[4:0];
            localparam [3:0] LAST_WORD = LAST_WORD_VALUE[3:0];
            localparam [BELOW_BITS-1:0] BELOW_ONE = 1;
            localparam [INDEX_BITS-1:0] INDEX_ONE = 1;

            reg  [INDEX_BITS-1:0] node_index;
            reg                   ready;
            wire [OWN_BITS-1:0]   own_slot = node_index[OWN_BITS-1:0];
            wire [BELOW_BITS-1:0]   left_slot;
            wire [BELOW_BITS-1:0]   right_slot = left_slot | BELOW_ONE;
            wire [OWN_SLOTS-1:0]  own_reserved = slot_reserved[OWN_OFFSET +: OWN_SLOTS];
            wire [BELOW_SLOTS-1:0]  below_valid = slot_valid[BELOW_OFFSET +: BELOW_SLOTS];
            wire [7:0]            own_slot_wide = {{(8-OWN_BITS){1'b0}}, own_slot};
            wire [7:0]            left_slot_wide = {{(8-BELOW_BITS){1'b0}}, left_slot};
            wire [ID_BITS-1:0]    own_id = OWN_OFFSET + own_slot_wide[ID_BITS-1:0];
            wire [ID_BITS-1:0]    left_id = BELOW_OFFSET + left_slot_wide[ID_BITS-1:0];
            wire [7:0]            own_base = OWN_BASE + own_slot_wide * OWN_WORDS;
            wire [7:0]            left_base = BELOW_BASE + left_slot_wide * BELOW_WORDS;
            wire                  ready_next = below_valid[left_slot] & below_valid[right_slot] & ~own_reserved[own_slot];

            // Place the children in an even and odd slot pair
            if (BELOW_BITS == 1) begin : gen_below_pair
                assign left_slot = 1'b0;
            end else begin : gen_below_slots
                assign left_slot = {node_index[BELOW_BITS-2:0], 1'b0};
            end

            // Reserve the own slot at selection
            for (slot_gen = 0; slot_gen < OWN_SLOTS; slot_gen = slot_gen + 1) begin : gen_reserve
                localparam [OWN_BITS-1:0] SLOT = slot_gen;
                assign reserve_hit[OWN_OFFSET + slot_gen] = select_level[POSITION] & (own_slot == SLOT);
            end

            // Claim both children at selection, so that the next node of this level never sees them valid
            for (slot_gen = 0; slot_gen < BELOW_SLOTS; slot_gen = slot_gen + 1) begin : gen_claim
                localparam [BELOW_BITS-1:0] SLOT = slot_gen;
                assign claim_hit[BELOW_OFFSET + slot_gen] = select_level[POSITION] & ((left_slot == SLOT) | (right_slot == SLOT));
            end

            // Count selected nodes modulo the slot counts
            // Neither the count nor the level is bounded by the instance size. Level t-1 completes exactly
            // 2^(n-t+1) nodes, so no pair of valid children appears after the last node of level t, and none at
            // all above level n.
            if (POSITION == 0) begin : gen_lowest_index
                wire node_index_clock;

                // Gate the lowest level's index, the only one that turns over often
                ppu_clock_gate node_index_gate (
                    .clk         (clk),
                    .enable      (rst | start | select_level[POSITION]),
                    .test_enable (scan_en),
                    .gated_clk   (node_index_clock)
                );

                // Clear the index at every gated edge without a selection, as the child counts below
                always @(posedge node_index_clock) begin
                    if (select_level[POSITION] & ~(rst | start))
                        node_index <= node_index + INDEX_ONE;
                    else
                        node_index <= {INDEX_BITS{1'b0}};
                end
            end else begin : gen_upper_index
                always @(posedge clk) begin
                    if (rst | start)
                        node_index <= {INDEX_BITS{1'b0}};
                    else if (select_level[POSITION])
                        node_index <= node_index + INDEX_ONE;
                end
            end

            // Register readiness
            always @(posedge clk) begin
                if (rst | start)
                    ready <= 1'b0;
                else
                    ready <= ready_next;
            end

            assign level_ready[POSITION] = ready;
            assign candidates[POSITION*CANDIDATE_BITS +: CANDIDATE_BITS] = {LEVEL, own_id, left_id, own_base, left_base};
            assign root_candidates[POSITION*(ID_BITS+12) +: ID_BITS+12] = {OWN_OFFSET, OWN_BASE, LAST_WORD};
            assign root_match[POSITION] = (log_rows == LEVEL);

            // Pick the lowest ready level, so that the scarce low-level slots turn over within their row budget.
            // A selected node never waits for a slot, so the order cannot deadlock.
            if (POSITION == 0) begin : gen_lowest
                assign lower_ready[POSITION] = 1'b0;
            end else begin : gen_above
                assign lower_ready[POSITION] = |level_ready[POSITION-1:0];
            end
            assign select_level[POSITION] = level_ready[POSITION] & ~lower_ready[POSITION] & ~sel_valid;
        end
    endgenerate

    // Gather the selected node
    always @(*) begin
        selected = {CANDIDATE_BITS{1'b0}};
        for (candidate = 0; candidate < LEVELS; candidate = candidate + 1)
            selected = selected | ({CANDIDATE_BITS{select_level[candidate]}} & candidates[candidate*CANDIDATE_BITS +: CANDIDATE_BITS]);
    end

    // Look up the root slot
    always @(*) begin
        root_selected = {(ID_BITS+12){1'b0}};
        for (root_level = 0; root_level < LEVELS; root_level = root_level + 1)
            root_selected = root_selected | ({(ID_BITS+12){root_match[root_level]}} & root_candidates[root_level*(ID_BITS+12) +: ID_BITS+12]);
    end

    // Hold the selected node until the fetch takes it with the last read of the node before
    wire fetch_granted;
    wire fetch_final;
    wire fetch_load = sel_valid & (~fetch_active | (fetch_granted & fetch_side & fetch_final));

    always @(posedge clk) begin
        if (rst | start)
            sel_valid <= 1'b0;
        else if (|select_level)
            sel_valid <= 1'b1;
        else if (fetch_load)
            sel_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (|select_level) begin
            sel_level <= selected[CANDIDATE_BITS-1 -: 5];
            sel_parent_id <= selected[2*ID_BITS+15 -: ID_BITS];
            sel_left_id <= selected[ID_BITS+15 -: ID_BITS];
            sel_parent_base <= selected[15:8];
            sel_left_base <= selected[7:0];
        end
    end

    // Fetch both children, left and right word by word
    wire fetch_wants = fetch_active & (fetch_side | ~credits_full);
    wire egress_reading = (egress_state == EGRESS_READ);
    assign fetch_granted = fetch_wants & read_grant & ~egress_reading;
    assign fetch_final = (fetch_pair == fetch_last_pair);
    wire pair_pop;

    // Keep the root macro selected for the whole egress, so that the store's capture register holds each
    // word until both its halves have left. No fetch runs once the root is valid.
    wire egress_active = (egress_state != EGRESS_IDLE);

    assign read_request = fetch_wants | egress_reading;
    assign read_macro = egress_active ? instance_levels[0] : ~fetch_level[0];
    assign read_address = egress_reading ? egress_address : fetch_address;

    always @(posedge clk) begin
        if (rst | start) begin
            fetch_active <= 1'b0;
            fetch_side <= 1'b0;
        end else if (fetch_load) begin
            fetch_active <= 1'b1;
            fetch_side <= 1'b0;
        end else if (fetch_granted) begin
            fetch_active <= ~(fetch_side & fetch_final);
            fetch_side <= ~fetch_side;
        end
    end

    always @(posedge clk) begin
        if (fetch_load) begin
            fetch_address <= sel_left_base;
        end else if (fetch_granted) begin
            if (fetch_side)
                fetch_address <= fetch_address - fetch_step + 8'd1;
            else
                fetch_address <= fetch_address + fetch_step;
        end
    end

    // Count the pairs of the node
    wire fetch_pair_clock;

    ppu_clock_gate fetch_pair_gate (
        .clk         (clk),
        .enable      (fetch_load | fetch_granted & fetch_side),
        .test_enable (scan_en),
        .gated_clk   (fetch_pair_clock)
    );

    always @(posedge fetch_pair_clock) begin
        if (fetch_load)
            fetch_pair <= 4'd0;
        else
            fetch_pair <= fetch_pair + 4'd1;
    end

    // Take the selected node
    // The gate opens on sel_valid, a register that covers every fetch_load, because fetch_load itself
    // arrives too late for the gate through fetch_granted. The registers keep their own load enable.
    wire fetch_node_clock;

    ppu_clock_gate fetch_node_gate (
        .clk         (clk),
        .enable      (sel_valid),
        .test_enable (scan_en),
        .gated_clk   (fetch_node_clock)
    );

    always @(posedge fetch_node_clock) begin
        if (fetch_load) begin
            fetch_last_pair <= sel_level[4:1] - {3'd0, ~sel_level[0]};
            fetch_step <= {4'd0, sel_level[4:1]} + {7'd0, sel_level[0]};
            fetch_level <= sel_level;
            fetch_parent_id <= sel_parent_id;
            fetch_parent_base <= sel_parent_base;
            fetch_left_id <= sel_left_id;
        end
    end

    // Count pairs in flight against the pair queue
    wire [2:0] credits_next = credits_used + {2'd0, fetch_granted & ~fetch_side} - {2'd0, pair_pop};

    always @(posedge clk) begin
        if (rst) begin
            credits_used <= 3'd0;
            credits_full <= 1'b0;
        end else begin
            credits_used <= credits_next;
            credits_full <= (credits_next == PAIR_DEPTH);
        end
    end

    // Release a child once its last word is read
    wire release_left = fetch_granted & ~fetch_side & fetch_final;
    wire release_right = fetch_granted & fetch_side & fetch_final;
    wire root_release = (egress_state == EGRESS_DRAIN) & coef_valid & coef_ready;

    // Tag reads through the store latency
    always @(posedge clk) begin
        if (rst) begin
            for (tag_stage = 1; tag_stage <= 3; tag_stage = tag_stage + 1)
                tag_valid[tag_stage] <= 1'b0;
        end else begin
            tag_valid[1] <= fetch_granted | (egress_reading & read_grant);
            tag_valid[2] <= tag_valid[1];
            tag_valid[3] <= tag_valid[2];
        end
    end

    always @(posedge clk) begin
        tag_egress[1] <= egress_reading;
        tag_side[1] <= fetch_side;
        tag_first[1] <= (fetch_pair == 4'd0);
        tag_last[1] <= fetch_final;
        tag_pair[1] <= fetch_pair;
        tag_level[1] <= fetch_level;
        tag_parent_id[1] <= fetch_parent_id;
        tag_parent_base[1] <= fetch_parent_base;
        for (tag_data_stage = 2; tag_data_stage <= 3; tag_data_stage = tag_data_stage + 1) begin
            tag_egress[tag_data_stage] <= tag_egress[tag_data_stage-1];
            tag_side[tag_data_stage] <= tag_side[tag_data_stage-1];
            tag_first[tag_data_stage] <= tag_first[tag_data_stage-1];
            tag_last[tag_data_stage] <= tag_last[tag_data_stage-1];
            tag_pair[tag_data_stage] <= tag_pair[tag_data_stage-1];
            tag_level[tag_data_stage] <= tag_level[tag_data_stage-1];
            tag_parent_id[tag_data_stage] <= tag_parent_id[tag_data_stage-1];
            tag_parent_base[tag_data_stage] <= tag_parent_base[tag_data_stage-1];
        end
    end

    // Pair each right word with its left word
    wire [61:0] read_pair = {read_data[62:32], read_data[30:0]};
    wire        pair_push = tag_valid[3] & ~tag_egress[3] & tag_side[3];

    wire left_hold_clock;

    ppu_clock_gate left_hold_gate (
        .clk         (clk),
        .enable      (tag_valid[3] & ~tag_egress[3] & ~tag_side[3]),
        .test_enable (scan_en),
        .gated_clk   (left_hold_clock)
    );

    always @(posedge left_hold_clock) begin
        left_hold <= read_pair;
    end

    // Write every arriving pair into the buffer, so that its write enables never wait for the op generator
    // The queue holds three pairs although four credits are issued. The head pops every pair within four
    // cycles, and a pair arrives at least five cycles after the left read that took its credit, so the oldest
    // of four credited pairs has left before the newest arrives.
    wire buffer_empty = (buffer_count == 2'd0);
    wire head_free = ~head_valid | pair_pop;
    wire take_arriving = pair_push & buffer_empty & head_free;
    wire take_buffered = head_free & ~buffer_empty;

    genvar entry_gen;
    generate
        for (entry_gen = 0; entry_gen < BUFFER_DEPTH; entry_gen = entry_gen + 1) begin : gen_entry
            localparam [0:0] ENTRY = entry_gen;
            wire buffer_entry_clock;

            // Clock each entry on its own push
            ppu_clock_gate buffer_entry_gate (
                .clk         (clk),
                .enable      (pair_push & (buffer_write == ENTRY)),
                .test_enable (scan_en),
                .gated_clk   (buffer_entry_clock)
            );

            always @(posedge buffer_entry_clock) begin
                buffer_left[entry_gen] <= left_hold;
                buffer_right[entry_gen] <= read_pair;
                buffer_first[entry_gen] <= tag_first[3];
                buffer_last[entry_gen] <= tag_last[3];
                buffer_index[entry_gen] <= tag_pair[3];
                buffer_level[entry_gen] <= tag_level[3];
                buffer_parent_id[entry_gen] <= tag_parent_id[3];
                buffer_parent_base[entry_gen] <= tag_parent_base[3];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            buffer_write <= 1'b0;
            buffer_read <= 1'b0;
            buffer_count <= 2'd0;
        end else begin
            if (pair_push & ~take_arriving)
                buffer_write <= ~buffer_write;
            if (take_buffered)
                buffer_read <= ~buffer_read;
            buffer_count <= buffer_count + {1'b0, pair_push & ~take_arriving} - {1'b0, take_buffered};
        end
    end

    // Refill the head from the buffer, or straight from the read when the buffer is empty
    // The source is chosen from registers, so that the pop only drives the load enable.
    wire head_load = head_free & (~buffer_empty | pair_push);

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= ~buffer_empty | pair_push;
    end

    wire head_clock;

    ppu_clock_gate head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_left <= buffer_empty ? left_hold : buffer_left[buffer_read];
        head_right <= buffer_empty ? read_pair : buffer_right[buffer_read];
        head_first <= buffer_empty ? tag_first[3] : buffer_first[buffer_read];
        head_last <= buffer_empty ? tag_last[3] : buffer_last[buffer_read];
        head_index <= buffer_empty ? tag_pair[3] : buffer_index[buffer_read];
        head_level <= buffer_empty ? tag_level[3] : buffer_level[buffer_read];
        head_parent_id <= buffer_empty ? tag_parent_id[3] : buffer_parent_id[buffer_read];
        head_parent_base <= buffer_empty ? tag_parent_base[3] : buffer_parent_base[buffer_read];
    end

    // Generate first-wave ops from the head pair
    wire                head_has_high = ~(head_last & head_level[0]);
    wire                op_is_first = (op_state == OP_PAIR) & head_first;
    reg  [1:0]          op_state_next;
    reg                 op_done;
    reg  [30:0]         op_b;
    reg  [30:0]         op_c;
    reg  [30:0]         op_right;
    reg  [3:0]          op_word;

    always @(*) begin
        op_state_next = OP_PAIR;
        op_done = 1'b0;
        op_b = previous_right;
        op_c = head_left[30:0];
        op_right = head_right[30:0];
        op_word = head_index;
        case (op_state)
            OP_PAIR: begin
                if (head_first)
                    op_b = head_right[30:0];
                if (head_first)
                    op_word = 4'd0;
                if (~head_first & head_has_high)
                    op_state_next = OP_HIGH;
                else if (head_last)
                    op_state_next = OP_TOP;
                else
                    op_done = 1'b1;
            end
            OP_HIGH: begin
                op_c = head_left[61:31];
                op_right = head_right[61:31];
                if (head_last)
                    op_state_next = OP_TOP;
                else
                    op_done = 1'b1;
            end
            OP_TOP: begin
                op_c = top_left;
                op_right = top_right;
                op_word = head_level[4:1];
                op_state_next = OP_END;
            end
            default: begin
                op_c = 31'd0;
                op_word = 4'd0;
                op_done = 1'b1;
            end
        endcase
    end

    assign pair_pop = head_valid & op_done;
    assign first_level_next_valid = head_valid;
    assign first_level_next = head_level;

    always @(posedge clk) begin
        if (rst)
            op_state <= OP_PAIR;
        else if (head_valid)
            op_state <= op_state_next;
    end

    // Keep the top words of the first pair
    wire top_clock;

    ppu_clock_gate top_gate (
        .clk         (clk),
        .enable      (head_valid & op_is_first),
        .test_enable (scan_en),
        .gated_clk   (top_clock)
    );

    always @(posedge top_clock) begin
        top_left <= head_left[61:31];
        top_right <= head_right[61:31];
    end

    // Load the lane 2 operand registers
    // The b, c and beta select operands are read only with first_valid, which is head_valid a cycle
    // later, so they share the gate of previous_right.
    wire first_operand_clock;

    ppu_clock_gate first_operand_gate (
        .clk         (clk),
        .enable      (head_valid),
        .test_enable (scan_en),
        .gated_clk   (first_operand_clock)
    );

    always @(posedge first_operand_clock) begin
        previous_right <= op_right;
        first_use_beta <= op_is_first;
        first_b <= op_b;
        first_c <= op_c;
    end

    always @(posedge clk) begin
        if (rst) begin
            line_first[0] <= 1'b0;
            line_middle[0] <= 1'b0;
            line_end[0] <= 1'b0;
        end else begin
            line_first[0] <= head_valid & op_is_first;
            line_middle[0] <= head_valid & ~op_is_first & (op_state != OP_END);
            line_end[0] <= head_valid & (op_state == OP_END);
        end
    end

    assign first_valid = line_first[0] | line_middle[0] | line_end[0];

    // Gate each tag stage on the middle and end ops entering it
    // A first op reads none of the tag data, so its stages stay closed. The data of a stage is read only
    // with line_middle or line_end of that stage, and holds its last op's values, or an unknown value
    // before the first op, at every other time.
    wire [10:0] line_load;
    wire [10:0] line_clock;

    assign line_load[0] = head_valid & ~op_is_first;

    genvar line_gen;
    generate
        for (line_gen = 0; line_gen <= 10; line_gen = line_gen + 1) begin : gen_line
            if (line_gen > 0) begin : gen_load
                assign line_load[line_gen] = line_middle[line_gen-1] | line_end[line_gen-1];
            end

            ppu_clock_gate line_stage_gate (
                .clk         (clk),
                .enable      (line_load[line_gen]),
                .test_enable (scan_en),
                .gated_clk   (line_clock[line_gen])
            );
        end
    endgenerate

    always @(posedge line_clock[0]) begin
        line_right[0] <= op_right;
        line_level[0] <= head_level;
        line_address[0] <= head_parent_base + {4'd0, op_word};
        line_parent_id[0] <= head_parent_id;
        line_high[0] <= (op_state == OP_HIGH) | ((op_state == OP_TOP) & head_level[0]);
        line_last[0] <= (op_state == OP_TOP);
    end

    // Carry op tags and right coefficients to the lane 2 result
    always @(posedge clk) begin
        if (rst) begin
            for (line_stage = 1; line_stage <= 10; line_stage = line_stage + 1) begin
                line_first[line_stage] <= 1'b0;
                line_middle[line_stage] <= 1'b0;
                line_end[line_stage] <= 1'b0;
            end
        end else begin
            for (line_stage = 1; line_stage <= 10; line_stage = line_stage + 1) begin
                line_first[line_stage] <= line_first[line_stage-1];
                line_middle[line_stage] <= line_middle[line_stage-1];
                line_end[line_stage] <= line_end[line_stage-1];
            end
        end
    end

    generate
        for (line_gen = 1; line_gen <= 10; line_gen = line_gen + 1) begin : gen_line_data
            always @(posedge line_clock[line_gen]) begin
                line_right[line_gen] <= line_right[line_gen-1];
                line_level[line_gen] <= line_level[line_gen-1];
                line_address[line_gen] <= line_address[line_gen-1];
                line_parent_id[line_gen] <= line_parent_id[line_gen-1];
                line_high[line_gen] <= line_high[line_gen-1];
                line_last[line_gen] <= line_last[line_gen-1];
            end
        end
    endgenerate

    // Issue the second wave ten cycles after each middle op
    assign second_valid = line_middle[10];
    assign second_b = line_right[10];
    assign second_level_next_valid = line_middle[9];
    assign second_level_next = line_level[9];

    always @(posedge clk) begin
        if (rst) begin
            for (wave_stage = 11; wave_stage <= 20; wave_stage = wave_stage + 1)
                wave_valid[wave_stage] <= 1'b0;
        end else begin
            wave_valid[11] <= line_middle[10];
            for (wave_stage = 12; wave_stage <= 20; wave_stage = wave_stage + 1)
                wave_valid[wave_stage] <= wave_valid[wave_stage-1];
        end
    end

    always @(posedge clk) begin
        wave_macro[11] <= line_level[10][0];
        wave_address[11] <= line_address[10];
        wave_parent_id[11] <= line_parent_id[10];
        wave_high[11] <= line_high[10];
        wave_last[11] <= line_last[10];
        for (wave_data_stage = 12; wave_data_stage <= 20; wave_data_stage = wave_data_stage + 1) begin
            wave_macro[wave_data_stage] <= wave_macro[wave_data_stage-1];
            wave_address[wave_data_stage] <= wave_address[wave_data_stage-1];
            wave_parent_id[wave_data_stage] <= wave_parent_id[wave_data_stage-1];
            wave_high[wave_data_stage] <= wave_high[wave_data_stage-1];
            wave_last[wave_data_stage] <= wave_last[wave_data_stage-1];
        end
    end

    // Pair word 0 from lane 2 ops 0 and t
    wire word0_hold_clock;

    ppu_clock_gate word0_hold_gate (
        .clk         (clk),
        .enable      (line_first[10]),
        .test_enable (scan_en),
        .gated_clk   (word0_hold_clock)
    );

    always @(posedge word0_hold_clock) begin
        word0_hold <= lane2_result;
    end

    assign word0_push = line_end[10];
    assign word0_macro = line_level[10][0];
    assign word0_address = line_address[10];
    assign word0_data = {1'b0, lane2_result, 1'b0, word0_hold};

    // Pair middle words from lane 3
    wire middle_hold_clock;

    ppu_clock_gate middle_hold_gate (
        .clk         (clk),
        .enable      (wave_valid[20] & ~wave_high[20]),
        .test_enable (scan_en),
        .gated_clk   (middle_hold_clock)
    );

    always @(posedge middle_hold_clock) begin
        middle_hold <= lane3_result;
    end

    assign middle_push = wave_valid[20] & (wave_high[20] | wave_last[20]);
    assign middle_macro = wave_macro[20];
    assign middle_address = wave_address[20];
    assign middle_data = wave_high[20] ? {1'b0, lane3_result, 1'b0, middle_hold} : {33'd0, lane3_result};

    // Accept child nodes in order
    wire child_done = child_write & (child_index == CHILD_LAST_WORD);
    wire [CHILD_SLOTS-1:0] child_reserved = slot_reserved[CHILD_OFFSET +: CHILD_SLOTS];
    wire [ID_BITS-1:0] child_write_id = CHILD_OFFSET + {{(ID_BITS-CHILD_SLOT_BITS){1'b0}}, child_write_slot};

    assign child_push = child_write;
    assign child_macro = CHILD_MACRO[0];
    assign child_address = child_write_base + {4'd0, child_index};
    assign child_data = child_word;

    wire child_reserve_clock;
    wire child_write_clock;

    ppu_clock_gate child_reserve_gate (
        .clk         (clk),
        .enable      (rst | start | child_reserve),
        .test_enable (scan_en),
        .gated_clk   (child_reserve_clock)
    );

    ppu_clock_gate child_write_gate (
        .clk         (clk),
        .enable      (rst | start | child_done),
        .test_enable (scan_en),
        .gated_clk   (child_write_clock)
    );

    // Step each count on its own event and clear it at every other gated edge
    // Those other edges are rst or start, so the count is the same. The form also holds where start
    // changes with the clock edge, as in the unit testbench, and the gate opens a cycle after it.
    always @(posedge child_reserve_clock) begin
        if (child_reserve & ~(rst | start))
            child_reserve_slot <= child_reserve_slot + CHILD_ONE;
        else
            child_reserve_slot <= {CHILD_SLOT_BITS{1'b0}};
    end

    always @(posedge child_write_clock) begin
        if (child_done & ~(rst | start)) begin
            child_write_slot <= child_write_slot + CHILD_ONE;
            if (child_write_slot == CHILD_LAST_SLOT)
                child_write_base <= CHILD_BASE;
            else
                child_write_base <= child_write_base + CHILD_WORDS;
        end else begin
            child_write_slot <= {CHILD_SLOT_BITS{1'b0}};
            child_write_base <= CHILD_BASE;
        end
    end

    // Report the next child slot free, one cycle late on a release
    // Both candidates come from registers, so that a late child_reserve only drives the final select.
    wire child_free_after_reserve = ~child_reserved[child_reserve_slot + CHILD_ONE];
    wire child_free_unchanged = ~child_reserved[child_reserve_slot];

    always @(posedge clk) begin
        if (rst)
            child_slot_free <= 1'b0;
        else if (start)
            child_slot_free <= 1'b1;
        else if (child_reserve)
            child_slot_free <= child_free_after_reserve;
        else
            child_slot_free <= child_free_unchanged;
    end

    // Leave the root slots to the egress
    genvar top_gen;
    generate
        for (top_gen = 0; top_gen < slot_count(TOP_LEVEL); top_gen = top_gen + 1) begin : gen_top_claim
            assign claim_hit[slot_offset(TOP_LEVEL) + top_gen] = 1'b0;
        end
    endgenerate

    genvar child_gen;
    generate
        for (child_gen = 0; child_gen < CHILD_SLOTS; child_gen = child_gen + 1) begin : gen_child
            localparam [CHILD_SLOT_BITS-1:0] SLOT = child_gen;
            assign reserve_hit[CHILD_OFFSET + child_gen] = child_reserve & (child_reserve_slot == SLOT);
        end
    endgenerate

    // Decode slot events
    // A node completes when its last middle word enters the write queue. Op t issues in the cycle after op t-1,
    // so word 0 is pushed nine cycles earlier. Pending writes go to the macro before any read of it, so a
    // parent never reads a word that is still queued.
    wire middle_event = wave_valid[20] & wave_last[20];

    // Take the right child from the slot above the left one
    wire [SLOTS-1:0] left_match;
    wire [SLOTS-1:0] right_match = {left_match[SLOTS-2:0], 1'b0};

    genvar id_gen;
    generate
        for (id_gen = 0; id_gen < SLOTS; id_gen = id_gen + 1) begin : gen_slot
            localparam [ID_BITS-1:0] ID = id_gen;
            assign left_match[id_gen] = (fetch_left_id == ID);
            assign release_hit[id_gen] = (release_left & left_match[id_gen]) | (release_right & right_match[id_gen]) | (root_release & (root_id == ID));
            assign valid_hit[id_gen] = (middle_event & (wave_parent_id[20] == ID)) | (child_done & (child_write_id == ID));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst | start) begin
            slot_reserved <= {SLOTS{1'b0}};
            slot_valid <= {SLOTS{1'b0}};
        end else begin
            slot_reserved <= (slot_reserved & ~release_hit) | reserve_hit;
            slot_valid <= (slot_valid & ~release_hit & ~claim_hit) | valid_hit;
        end
    end

    // Track the instance and its root
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (root_release) begin
            busy <= 1'b0;
        end
    end

    wire root_clock;

    ppu_clock_gate root_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (root_clock)
    );

    always @(posedge root_clock) begin
        root_id <= root_selected[ID_BITS+11 -: ID_BITS];
        root_base <= root_selected[11:4];
        root_last_word <= root_selected[3:0];
    end

    always @(posedge clk) begin
        if (rst | start)
            root_ready <= 1'b0;
        else
            root_ready <= busy & slot_valid[root_id] & (egress_state == EGRESS_IDLE);
    end

    // Stream the root coefficients, c_0 first and c_n last
    wire coef_load = ~coef_valid | coef_ready;
    wire egress_return = tag_valid[3] & tag_egress[3];
    wire more_words = (egress_word != root_last_word);
    wire low_has_high = ({egress_word, 1'b0} < instance_levels);

    always @(posedge clk) begin
        if (rst | start) begin
            egress_state <= EGRESS_IDLE;
        end else begin
            case (egress_state)
                EGRESS_IDLE: begin
                    if (root_ready)
                        egress_state <= EGRESS_READ;
                end
                EGRESS_READ: begin
                    if (read_grant)
                        egress_state <= EGRESS_WAIT;
                end
                EGRESS_WAIT: begin
                    if (egress_return)
                        egress_state <= EGRESS_LOW;
                end
                EGRESS_LOW: begin
                    if (coef_load && egress_word == 4'd0)
                        egress_state <= EGRESS_READ;
                    else if (coef_load && low_has_high)
                        egress_state <= EGRESS_HIGH;
                    else if (coef_load)
                        egress_state <= EGRESS_TOP;
                end
                EGRESS_HIGH: begin
                    if (coef_load && more_words)
                        egress_state <= EGRESS_READ;
                    else if (coef_load)
                        egress_state <= EGRESS_TOP;
                end
                EGRESS_TOP: begin
                    if (coef_load)
                        egress_state <= EGRESS_DRAIN;
                end
                EGRESS_DRAIN: begin
                    if (root_release)
                        egress_state <= EGRESS_IDLE;
                end
                default: begin
                    egress_state <= EGRESS_IDLE;
                end
            endcase
        end
    end

    wire egress_next_word = coef_load & (((egress_state == EGRESS_LOW) & (egress_word == 4'd0)) | ((egress_state == EGRESS_HIGH) & more_words));

    always @(posedge clk) begin
        if (egress_state == EGRESS_IDLE) begin
            egress_word <= 4'd0;
            egress_address <= root_base;
        end else if (egress_next_word) begin
            egress_word <= egress_word + 4'd1;
            egress_address <= egress_address + 8'd1;
        end
    end

    wire egress_top_clock;

    ppu_clock_gate egress_top_gate (
        .clk         (clk),
        .enable      (egress_return & (egress_word == 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (egress_top_clock)
    );

    always @(posedge egress_top_clock) begin
        egress_top <= read_data[62:32];
    end

    // Drive the coefficient output register
    wire coef_emit = (egress_state == EGRESS_LOW) | (egress_state == EGRESS_HIGH) | (egress_state == EGRESS_TOP);

    always @(posedge clk) begin
        if (rst | start) begin
            coef_valid <= 1'b0;
            coef_last <= 1'b0;
        end else if (coef_load) begin
            coef_valid <= coef_emit;
            coef_last <= (egress_state == EGRESS_TOP);
        end
    end

    wire coef_data_clock;

    ppu_clock_gate coef_data_gate (
        .clk         (clk),
        .enable      (coef_load & coef_emit),
        .test_enable (scan_en),
        .gated_clk   (coef_data_clock)
    );

    always @(posedge coef_data_clock) begin
        if (egress_state == EGRESS_LOW)
            coef_data <= read_data[30:0];
        else if (egress_state == EGRESS_HIGH)
            coef_data <= read_data[62:32];
        else
            coef_data <= egress_top;
    end

    // Check slot and lane bookkeeping
    always @(posedge clk) begin
        if (!rst) begin
            if (word0_push)
                assert (slot_reserved[line_parent_id[10]] && !slot_valid[line_parent_id[10]]);
            if (word0_push)
                assert (wave_valid[11] && wave_last[11] && wave_parent_id[11] == line_parent_id[10]);
            if (wave_valid[20])
                assert (slot_reserved[wave_parent_id[20]] && !slot_valid[wave_parent_id[20]]);
            if (child_write)
                assert (child_reserved[child_write_slot] && !slot_valid[child_write_id]);
            if (child_reserve)
                assert (!child_reserved[child_reserve_slot]);
            assert (lane2_valid == (line_first[10] | line_middle[10] | line_end[10]));
            assert (lane3_valid == wave_valid[20]);
            assert (credits_used <= PAIR_DEPTH);
            assert ({1'b0, buffer_count} + {2'd0, pair_push & ~take_arriving} <= BUFFER_DEPTH + {2'd0, take_buffered});
            if (tag_valid[3])
                assert (read_data[63] == 1'b0 && read_data[31] == 1'b0);
            if (egress_active)
                assert (!fetch_active && (!tag_valid[3] || tag_egress[3]));
        end
    end

endmodule
