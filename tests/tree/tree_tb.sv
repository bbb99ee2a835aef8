// Tree combiner testbench

`timescale 1ns/1ps

module tree_tb;

    parameter FIRST_LEVEL = 9;

    localparam longint P = 64'd2013265921;
    localparam int CHILD_LEVEL = FIRST_LEVEL - 1;
    localparam int CHILD_WORDS = CHILD_LEVEL / 2 + 1;
    localparam bit ROW_MODE = (FIRST_LEVEL == 2);

    // Clock and controls
    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          start = 1'b0;
    reg  [4:0]   log_rows = 5'd8;
    reg          challenge_write = 1'b0;
    reg          challenge_is_delta = 1'b0;
    reg  [4:0]   challenge_index = '0;
    reg  [30:0]  challenge_data = '0;

    always #5 clk = ~clk;

    // Tree and store wiring
    wire        child_reserve;
    wire        child_slot_free;
    wire        child_write;
    wire [3:0]  child_index;
    wire [63:0] child_word;
    wire        first_valid;
    wire        first_use_beta;
    wire [30:0] first_b;
    wire [30:0] first_c;
    wire        first_level_next_valid;
    wire [4:0]  first_level_next;
    wire        second_valid;
    wire [30:0] second_b;
    wire        second_level_next_valid;
    wire [4:0]  second_level_next;
    wire        lane2_valid;
    wire [30:0] lane2_result;
    wire        lane3_valid;
    wire [30:0] lane3_result;
    wire        word0_push;
    wire        word0_macro;
    wire [7:0]  word0_address;
    wire [63:0] word0_data;
    wire        middle_push;
    wire        middle_macro;
    wire [7:0]  middle_address;
    wire [63:0] middle_data;
    wire        child_push;
    wire        child_macro;
    wire [7:0]  child_address;
    wire [63:0] child_data;
    wire        read_request;
    wire        read_macro;
    wire [7:0]  read_address;
    wire        read_grant;
    wire [63:0] read_data;
    wire        coef_valid;
    wire [30:0] coef_data;
    wire        coef_last;
    reg         coef_ready = 1'b0;

    ppu_tree #(.FIRST_LEVEL(FIRST_LEVEL)) u_tree (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (1'b0),
        .start                   (start),
        .log_rows                (log_rows),
        .child_reserve           (child_reserve),
        .child_slot_free         (child_slot_free),
        .child_write             (child_write),
        .child_index             (child_index),
        .child_word              (child_word),
        .first_valid             (first_valid),
        .first_use_beta          (first_use_beta),
        .first_b                 (first_b),
        .first_c                 (first_c),
        .first_level_next_valid  (first_level_next_valid),
        .first_level_next        (first_level_next),
        .second_valid            (second_valid),
        .second_b                (second_b),
        .second_level_next_valid (second_level_next_valid),
        .second_level_next       (second_level_next),
        .lane2_valid             (lane2_valid),
        .lane2_result            (lane2_result),
        .lane3_valid             (lane3_valid),
        .lane3_result            (lane3_result),
        .word0_push              (word0_push),
        .word0_macro             (word0_macro),
        .word0_address           (word0_address),
        .word0_data              (word0_data),
        .middle_push             (middle_push),
        .middle_macro            (middle_macro),
        .middle_address          (middle_address),
        .middle_data             (middle_data),
        .child_push              (child_push),
        .child_macro             (child_macro),
        .child_address           (child_address),
        .child_data              (child_data),
        .read_request            (read_request),
        .read_macro              (read_macro),
        .read_address            (read_address),
        .read_grant              (read_grant),
        .read_data               (read_data),
        .coef_valid              (coef_valid),
        .coef_data               (coef_data),
        .coef_last               (coef_last),
        .coef_ready              (coef_ready)
    );

    ppu_coef_store u_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .word0_push     (word0_push),
        .word0_macro    (word0_macro),
        .word0_address  (word0_address),
        .word0_data     (word0_data),
        .middle_push    (middle_push),
        .middle_macro   (middle_macro),
        .middle_address (middle_address),
        .middle_data    (middle_data),
        .child_push     (child_push),
        .child_macro    (child_macro),
        .child_address  (child_address),
        .child_data     (child_data),
        .read_request   (read_request),
        .read_macro     (read_macro),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .read_data      (read_data)
    );

    reg         level1_valid = 1'b0;
    reg         level1_use_beta = 1'b0;
    reg  [30:0] level1_b = '0;
    reg  [30:0] level1_c = '0;
    wire        lane1_valid;
    wire [30:0] lane1_result;

    tree_glue u_glue (
        .clk                     (clk),
        .rst                     (rst),
        .challenge_write         (challenge_write),
        .challenge_is_delta      (challenge_is_delta),
        .challenge_index         (challenge_index),
        .challenge_data          (challenge_data),
        .first_valid             (first_valid),
        .first_use_beta          (first_use_beta),
        .first_b                 (first_b),
        .first_c                 (first_c),
        .first_level_next_valid  (first_level_next_valid),
        .first_level_next        (first_level_next),
        .second_valid            (second_valid),
        .second_b                (second_b),
        .second_level_next_valid (second_level_next_valid),
        .second_level_next       (second_level_next),
        .lane2_valid             (lane2_valid),
        .lane2_result            (lane2_result),
        .lane3_valid             (lane3_valid),
        .lane3_result            (lane3_result),
        .level1_valid            (level1_valid),
        .level1_use_beta         (level1_use_beta),
        .level1_b                (level1_b),
        .level1_c                (level1_c),
        .lane1_valid             (lane1_valid),
        .lane1_result            (lane1_result)
    );

    // Settings
    int          levels;
    int          instances;
    int          corrupt;
    int          unreserved;
    int          ready_percent;
    int          gap_percent;
    longint unsigned seed;
    int          errors = 0;
    longint      cycle = 0;

    // Random numbers
    longint unsigned random_state;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic longint field_value();
        longint unsigned value;
        value = next_random();
        if (value[5:0] == 6'd0)
            return P - 1;
        if (value[5:0] == 6'd1)
            return 0;
        return longint'(value[62:32] % P);
    endfunction

    function automatic longint multiply(longint a, longint b);
        return (a * b) % P;
    endfunction

    // Reference fold, one pending node a level
    longint beta [0:23];
    longint delta [0:23];
    longint pending [0:24][0:24];
    bit     pending_valid [0:24];
    longint expected_root [0:24];

    task automatic fold_node(input longint node [0:24], input int node_level);
        longint carry [0:24];
        longint parent [0:24];
        int level;
        longint left;
        longint right;
        longint right_previous;
        carry = node;
        level = node_level;
        while (pending_valid[level]) begin
            for (int k = 0; k <= 24; k++) begin
                left = (k <= level) ? pending[level][k] : 0;
                right = (k <= level) ? carry[k] : 0;
                right_previous = (k >= 1 && k <= level + 1) ? carry[k-1] : 0;
                parent[k] = (left + multiply(beta[level], right) + multiply(delta[level], right_previous)) % P;
            end
            pending_valid[level] = 1'b0;
            level = level + 1;
            carry = parent;
        end
        pending[level] = carry;
        pending_valid[level] = 1'b1;
    endtask

    // Slot use per level
    localparam int MAX_SLOTS = 128;
    int              slot_total;
    int              slot_level [0:MAX_SLOTS-1];
    longint          slot_since [0:MAX_SLOTS-1];
    int              peak_slots [0:24];
    longint          longest_hold [0:24];
    longint          own_slot_waits [0:24];
    longint          nodes_started [0:24];
    reg  [MAX_SLOTS-1:0] reserved_before = '0;
    wire [MAX_SLOTS-1:0] reserved_now = MAX_SLOTS'(u_tree.slot_reserved);
    wire [24:0]      own_slot_wait;

    // Check the slot layout of every level
    function automatic int slot_count(int level);
        if (level == 1)
            return 32;
        if (level == 2)
            return 8;
        if (level <= 4)
            return 4;
        return 2;
    endfunction

    task automatic check_layout();
        int used [0:1][0:255];
        int next_base [0:1];
        int base;
        int words;
        int total [0:1];
        for (int m = 0; m < 2; m++) begin
            next_base[m] = 0;
            total[m] = 0;
            for (int a = 0; a < 256; a++)
                used[m][a] = 0;
        end
        for (int t = 1; t <= 24; t++) begin
            words = t / 2 + 1;
            for (int j = 0; j < slot_count(t); j++) begin
                base = next_base[t % 2];
                next_base[t % 2] = base + words;
                if (u_tree.slot_base(t, j) != base) begin
                    $display("TREE ERROR slot base of level %0d slot %0d is %0d, layout gives %0d", t, j, u_tree.slot_base(t, j), base);
                    errors++;
                end
                for (int w = 0; w < words; w++) begin
                    if (base + w > 255) begin
                        $display("TREE ERROR level %0d slot %0d word %0d lies outside the macro", t, j, w);
                        errors++;
                    end else begin
                        if (used[t % 2][base + w] != 0) begin
                            $display("TREE ERROR level %0d slot %0d overlaps level %0d", t, j, used[t % 2][base + w]);
                            errors++;
                        end
                        used[t % 2][base + w] = t;
                        total[t % 2]++;
                    end
                end
            end
        end
        if (total[1] != 190 || total[0] != 198) begin
            $display("TREE ERROR slot words C0 %0d C1 %0d, expected 198 and 190", total[0], total[1]);
            errors++;
        end

        // Number the slot states from the child level up
        slot_total = 0;
        for (int t = CHILD_LEVEL; t <= 24; t++) begin
            if (u_tree.slot_offset(t) != slot_total) begin
                $display("TREE ERROR slot states of level %0d start at %0d, layout gives %0d", t, u_tree.slot_offset(t), slot_total);
                errors++;
            end
            for (int j = 0; j < slot_count(t); j++)
                slot_level[slot_total + j] = t;
            slot_total += slot_count(t);
        end
        if ($bits(u_tree.slot_reserved) != slot_total || slot_total > MAX_SLOTS) begin
            $display("TREE ERROR %0d slot states, layout gives %0d", $bits(u_tree.slot_reserved), slot_total);
            errors++;
        end
        $display("layout: levels 1 to 24 checked, C0 uses %0d words, C1 uses %0d words, %0d slot states", total[0], total[1], slot_total);
    endtask

    // Feed child nodes straight into the child port
    int              nodes_total;
    int              nodes_reserved;
    bit              feeding = 1'b0;
    bit              feed_write = 1'b0;
    reg  [3:0]       feed_index = '0;
    reg  [63:0]      feed_word = '0;
    longint unsigned word_queue [$];
    int              index_queue [$];

    // Feed rows as the gate evaluator would, with level-1 nodes on lane 1
    int              phase = 0;
    int              rows_total;
    int              rows_issued;
    int              row_stalls;
    longint          first_row_cycle;
    longint          last_row_cycle;
    longint          leaf_even;
    bit              op_valid [0:63];
    bit              op_use_beta [0:63];
    longint          op_b [0:63];
    longint          op_c [0:63];
    bit              lane1_second = 1'b0;
    reg  [30:0]      lane1_hold = '0;

    wire row_reserve = ROW_MODE && feeding && phase == 0 && rows_issued < rows_total && rows_issued % 2 == 0 && child_slot_free;
    wire feed_reserve = !ROW_MODE && feeding && nodes_reserved < nodes_total && child_slot_free;

    assign child_reserve = ROW_MODE ? row_reserve : feed_reserve;
    assign child_write = ROW_MODE ? (lane1_valid && lane1_second) : feed_write;
    assign child_index = ROW_MODE ? 4'd0 : feed_index;
    assign child_word = ROW_MODE ? {1'b0, lane1_result, 1'b0, lane1_hold} : feed_word;

    always @(posedge clk) begin
        longint node [0:24];
        longint words [0:15];
        longint leaf_odd;
        longint lane_odd;
        cycle <= cycle + 1;
        phase <= (phase + 1) % 3;

        // Record a direct child node and queue its words
        if (!ROW_MODE && child_reserve) begin
            for (int k = 0; k <= 24; k++)
                node[k] = (k <= CHILD_LEVEL) ? field_value() : 0;
            fold_node(node, CHILD_LEVEL);
            words[0] = {1'b0, node[CHILD_LEVEL][30:0], 1'b0, node[0][30:0]};
            for (int w = 1; w < CHILD_WORDS; w++)
                words[w] = {1'b0, node[2 * w][30:0], 1'b0, node[2 * w - 1][30:0]};
            if (corrupt != 0 && nodes_reserved == nodes_total / 3)
                words[1] = words[1] ^ 64'd1;
            for (int w = 0; w < CHILD_WORDS; w++) begin
                word_queue.push_back(words[w]);
                index_queue.push_back(w);
            end
            nodes_reserved <= nodes_reserved + 1;

            // Queue a second copy of one node without reserving a slot for it
            if (unreserved != 0 && nodes_reserved == 1)
                for (int w = 0; w < CHILD_WORDS; w++) begin
                    word_queue.push_back(words[w]);
                    index_queue.push_back(w);
                end
            if ((nodes_reserved + 1) % 8192 == 0)
                $display("fed %0d of %0d level-%0d nodes at cycle %0d", nodes_reserved + 1, nodes_total, CHILD_LEVEL, cycle);
        end

        // Write one queued word at most every other cycle, sometimes pausing longer
        if (!ROW_MODE && !feed_write && word_queue.size() != 0 && (next_random() % 100) >= gap_percent) begin
            feed_write <= 1'b1;
            feed_word <= word_queue.pop_front();
            feed_index <= 4'(index_queue.pop_front());
        end else begin
            feed_write <= 1'b0;
        end

        // Issue rows at phase 0, an even row only into a free level-1 slot
        if (ROW_MODE && feeding && phase == 0 && rows_issued < rows_total) begin
            if (rows_issued % 2 == 0 && !child_reserve) begin
                row_stalls <= row_stalls + 1;
            end else if (rows_issued % 2 == 0) begin
                leaf_even <= field_value();
                if (rows_issued == 0)
                    first_row_cycle <= cycle;
                rows_issued <= rows_issued + 1;
            end else begin
                leaf_odd = field_value();
                lane_odd = leaf_odd;
                if (corrupt != 0 && rows_issued == (rows_total / 3 | 1))
                    lane_odd = leaf_odd ^ 1;
                op_valid[(cycle + 31) % 64] = 1'b1;
                op_use_beta[(cycle + 31) % 64] = 1'b1;
                op_b[(cycle + 31) % 64] = lane_odd;
                op_c[(cycle + 31) % 64] = leaf_even;
                op_valid[(cycle + 32) % 64] = 1'b1;
                op_use_beta[(cycle + 32) % 64] = 1'b0;
                op_b[(cycle + 32) % 64] = lane_odd;
                op_c[(cycle + 32) % 64] = 0;
                for (int k = 0; k <= 24; k++)
                    node[k] = 0;
                node[0] = (leaf_even + multiply(beta[0], leaf_odd)) % P;
                node[1] = multiply(delta[0], leaf_odd);
                fold_node(node, 1);
                last_row_cycle <= cycle;
                rows_issued <= rows_issued + 1;
                if ((rows_issued + 1) % 16384 == 0)
                    $display("issued %0d of %0d rows at cycle %0d", rows_issued + 1, rows_total, cycle);
            end
        end

        // Drive lane 1 for the next cycle
        if (ROW_MODE) begin
            level1_valid <= op_valid[(cycle + 1) % 64];
            level1_use_beta <= op_use_beta[(cycle + 1) % 64];
            level1_b <= op_b[(cycle + 1) % 64][30:0];
            level1_c <= op_c[(cycle + 1) % 64][30:0];
            op_valid[(cycle + 1) % 64] = 1'b0;
        end

        // Pair level-1 results
        if (lane1_valid) begin
            lane1_second <= !lane1_second;
            if (!lane1_second)
                lane1_hold <= lane1_result;
        end
    end

    // Check the root coefficients
    int coefficients_seen;
    int peak_queue [0:1];
    int peak_pairs;
    longint lane2_ops;
    longint lane3_ops;

    always @(posedge clk) begin
        coef_ready <= (next_random() % 100) < ready_percent;
        if (!rst && coef_valid && coef_ready) begin
            if (coefficients_seen > levels) begin
                $display("TREE ERROR extra coefficient %0d", coef_data);
                errors++;
            end else if (64'(coef_data) != expected_root[coefficients_seen] || coef_last != (coefficients_seen == levels)) begin
                $display("TREE ERROR c_%0d is %0d last %0d, expected %0d last %0d", coefficients_seen, coef_data, coef_last, expected_root[coefficients_seen], coefficients_seen == levels);
                errors++;
            end
            coefficients_seen <= coefficients_seen + 1;
        end
        if (u_store.gen_macro[0].count > peak_queue[0])
            peak_queue[0] <= u_store.gen_macro[0].count;
        if (u_store.gen_macro[1].count > peak_queue[1])
            peak_queue[1] <= u_store.gen_macro[1].count;
        if (int'(u_tree.buffer_count) + int'(u_tree.head_valid) > peak_pairs)
            peak_pairs <= int'(u_tree.buffer_count) + int'(u_tree.head_valid);
        if (first_valid)
            lane2_ops <= lane2_ops + 1;
        if (second_valid)
            lane3_ops <= lane3_ops + 1;
    end

    // Find levels whose next node waits only for its own slot
    for (genvar t = 0; t <= 24; t++) begin : gen_wait
        if (t >= FIRST_LEVEL) begin : gen_engine
            assign own_slot_wait[t] = u_tree.gen_level[t].below_valid[u_tree.gen_level[t].left_slot] & u_tree.gen_level[t].below_valid[u_tree.gen_level[t].right_slot] & u_tree.gen_level[t].own_reserved[u_tree.gen_level[t].own_slot];
        end else begin : gen_below
            assign own_slot_wait[t] = 1'b0;
        end
    end

    // Count occupied slots, hold times, waits and started nodes
    always @(posedge clk) begin
        int occupied [0:24];
        if (reserved_now != reserved_before) begin
            for (int t = 0; t <= 24; t++)
                occupied[t] = 0;
            for (int id = 0; id < slot_total; id++) begin
                if (reserved_now[id] && !reserved_before[id])
                    slot_since[id] = cycle;
                if (!reserved_now[id] && reserved_before[id] && cycle - slot_since[id] > longest_hold[slot_level[id]])
                    longest_hold[slot_level[id]] = cycle - slot_since[id];
                if (reserved_now[id])
                    occupied[slot_level[id]]++;
            end
            for (int t = 0; t <= 24; t++)
                if (occupied[t] > peak_slots[t])
                    peak_slots[t] = occupied[t];
        end
        reserved_before <= reserved_now;
        if (|own_slot_wait)
            for (int t = 0; t <= 24; t++)
                if (own_slot_wait[t])
                    own_slot_waits[t]++;
        if (|u_tree.select_level)
            for (int t = FIRST_LEVEL; t <= 24; t++)
                if (u_tree.select_level[t - FIRST_LEVEL])
                    nodes_started[t]++;
    end

    // Report slot use and check the node count of every level
    task automatic report_slots();
        longint expected;
        for (int t = CHILD_LEVEL; t <= levels; t++) begin
            if (ROW_MODE)
                $display("slots level %0d: peak %0d of %0d, longest hold %0d of %0d cycles, own-slot waits %0d", t, peak_slots[t], slot_count(t), longest_hold[t], 64'd3 * slot_count(t) << t, own_slot_waits[t]);
            else
                $display("slots level %0d: peak %0d of %0d, longest hold %0d cycles, own-slot waits %0d", t, peak_slots[t], slot_count(t), longest_hold[t], own_slot_waits[t]);
        end
        for (int t = FIRST_LEVEL; t <= 24; t++) begin
            expected = (t <= levels) ? 64'd1 << (levels - t) : 0;
            if (nodes_started[t] != expected) begin
                $display("TREE ERROR level %0d started %0d nodes, expected %0d", t, nodes_started[t], expected);
                errors++;
            end
        end
    endtask

    // Run one instance
    task automatic run_instance(int instance_number);
        longint begin_cycle;
        longint limit;
        // Write the challenges on the falling edge. Verilator evaluates a gated clock edge after the
        // updates that an initial block makes on the rising edge, so a write driven there is lost.
        for (int t = 0; t < 24; t++) begin
            beta[t] = field_value();
            delta[t] = field_value();
            for (int kind = 0; kind < 2; kind++) begin
                @(negedge clk);
                challenge_write <= 1'b1;
                challenge_is_delta <= 1'(kind);
                challenge_index <= 5'(t);
                challenge_data <= kind == 0 ? beta[t][30:0] : delta[t][30:0];
            end
        end
        @(negedge clk);
        challenge_write <= 1'b0;
        for (int t = 0; t <= 24; t++)
            pending_valid[t] = 1'b0;
        nodes_total <= 1 << (levels - CHILD_LEVEL);
        nodes_reserved <= 0;
        rows_total <= 1 << levels;
        rows_issued <= 0;
        row_stalls <= 0;
        for (int i = 0; i < 64; i++)
            op_valid[i] = 1'b0;
        coefficients_seen <= 0;
        peak_queue[0] <= 0;
        peak_queue[1] <= 0;
        peak_pairs <= 0;
        for (int t = 0; t <= 24; t++) begin
            peak_slots[t] = 0;
            longest_hold[t] = 0;
            own_slot_waits[t] = 0;
            nodes_started[t] = 0;
        end
        lane2_ops <= 0;
        lane3_ops <= 0;
        log_rows <= 5'(levels);
        @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        feeding <= 1'b1;
        begin_cycle = cycle;
        if (ROW_MODE)
            limit = 64'd8 * rows_total + 20000;
        else
            limit = 64'd40 * nodes_total + 20000;
        $display("instance %0d: n = %0d, FIRST_LEVEL = %0d, %0d level-%0d nodes", instance_number, levels, FIRST_LEVEL, ROW_MODE ? rows_total / 2 : nodes_total, CHILD_LEVEL);
        while (coefficients_seen <= levels && cycle - begin_cycle < limit && errors == 0)
            @(posedge clk);
        feeding <= 1'b0;
        if (coefficients_seen <= levels) begin
            $display("TREE ERROR instance %0d stopped after %0d coefficients at cycle %0d", instance_number, coefficients_seen, cycle - begin_cycle);
            errors++;
        end
        repeat (4) @(posedge clk);
        if (u_tree.slot_reserved != '0 || u_tree.busy) begin
            $display("TREE ERROR slots %h still held after the root left", u_tree.slot_reserved);
            errors++;
        end
        $display("FIGURE tree_cycles_n%0d %0d", levels, cycle - begin_cycle);
        if (ROW_MODE)
            $display("rows: %0d issued, interval %.3f cycles, %0d stalled phase-0 slots", rows_issued, real'(last_row_cycle - first_row_cycle) / real'(rows_total - 1), row_stalls);
        if (ROW_MODE && row_stalls != 0) begin
            $display("TREE ERROR rows waited %0d times for a level-1 slot", row_stalls);
            errors++;
        end
        $display("lane 2 ops %0d, lane 3 ops %0d, peak write queue C0 %0d C1 %0d, peak pair queue %0d", lane2_ops, lane3_ops, peak_queue[0], peak_queue[1], peak_pairs);
        report_slots();
    endtask

    // Main sequence
    initial begin
        if (!$value$plusargs("levels=%d", levels))
            levels = 12;
        if (!$value$plusargs("instances=%d", instances))
            instances = 1;
        if (!$value$plusargs("corrupt=%d", corrupt))
            corrupt = 0;
        if (!$value$plusargs("unreserved=%d", unreserved))
            unreserved = 0;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 70;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 10;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 64'h9E3779B97F4A7C15 ^ (seed * 64'd1000003);
        check_layout();
        if (levels < FIRST_LEVEL || levels > 24) begin
            $display("TREE ERROR n = %0d is outside %0d to 24", levels, FIRST_LEVEL);
            errors++;
        end
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);
        for (int i = 0; i < instances && errors == 0; i++)
            run_instance(i);
        if (errors == 0)
            $display("TREE PASS");
        else
            $display("TREE FAIL (%0d errors)", errors);
        $finish;
    end

    // Hand results to the reference as the root fills
    always @(posedge clk) begin
        if (feeding && pending_valid[levels])
            for (int k = 0; k <= levels; k++)
                expected_root[k] <= pending[levels][k];
    end

endmodule
