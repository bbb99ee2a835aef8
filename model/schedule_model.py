#!/usr/bin/env python3
# Bosham-PPU scheduler cycle model

import argparse
import json
import sys
import time
from collections import deque

LATENCY = 10
READ_LATENCY = 3
INGRESS_LATENCY = 3
ROW_READ_LATENCY = 4
BANK_ROWS = 256
RING = 64
BUSY_RING = 256
BUSY_WINDOW = 96
MAX_LEVEL = 24

FREE, RESERVED, VALID = 0, 1, 2
EGRESS_IDLE, EGRESS_READ, EGRESS_WAIT, EGRESS_LOW, EGRESS_HIGH, EGRESS_TOP, EGRESS_DONE = range(7)


def planned_slots():
    return [0, 32, 8, 4, 4] + [2] * (MAX_LEVEL - 4)


def parse_slots(text):
    """'planned', one count for every level, or a list whose last entry repeats."""
    if text == "planned":
        return planned_slots()
    counts = [int(item) for item in text.split(",")]
    counts += [counts[-1]] * (MAX_LEVEL - len(counts))
    return [0] + counts[:MAX_LEVEL]


def slot_words(slots, log_rows=MAX_LEVEL):
    """Words used in C0 and C1 when every slot starts on a word boundary."""
    words = [0, 0]
    for level in range(1, log_rows + 1):
        words[level & 1] += slots[level] * (level // 2 + 1)
    return words


def pair_ops(level):
    """First-wave ops that the op generator issues from each child word pair, in order."""
    pairs = (level - 1) // 2 + 1
    ops = []
    for pair in range(pairs):
        last = pair == pairs - 1
        if pair == 0:
            group = [0]
        else:
            group = [2 * pair - 1]
            if not (last and level & 1):
                group.append(2 * pair)
        if last:
            group += [level - 1, level]
        ops.append(group)
    return ops


class Node:
    __slots__ = ("level", "index", "macro", "pairs", "reads")

    def __init__(self, level, index):
        self.level = level
        self.index = index
        self.macro = (level - 1) & 1
        self.pairs = (level - 1) // 2 + 1
        self.reads = 0


class ScheduleModel:
    def __init__(self, log_rows, lanes=4, slots=None, mode=None, policy="lowest",
                 phase_locked=None, first_wave_width=1, pair_credits=4, queue_depth=4,
                 trace=None, level1_offsets=(31, 32), progress=True):
        self.log_rows = log_rows
        self.lanes = lanes
        self.slots = slots or planned_slots()
        self.mode = mode or ("static" if lanes == 4 else "pooled")
        if self.mode == "static" and lanes != 4:
            raise ValueError("the static lane map exists only for four lanes")
        self.policy = policy
        self.period = -(-10 // lanes)
        self.phase_locked = (self.mode != "pooled") if phase_locked is None else phase_locked
        self.first_wave_width = first_wave_width
        self.pair_credits = pair_credits
        self.queue_depth = queue_depth
        self.level1_offsets = level1_offsets
        if self.mode == "static" and tuple(level1_offsets) != (31, 32):
            raise ValueError("the static lane map fixes level-1 ops at +31 and +32")
        if self.mode == "reserved" and phase_locked is False:
            raise ValueError("reserved lanes need phase-locked row issue")
        self.trace = trace
        self.progress = progress

    def run(self):
        n = self.log_rows
        rows = 1 << n
        lanes = self.lanes
        period = self.period
        pooled = self.mode == "pooled"
        shared = self.mode != "static"
        phase_locked = self.phase_locked
        lowest_first = self.policy == "lowest"
        width = self.first_wave_width
        credit_limit = self.pair_credits
        slots = self.slots
        ops_by_pair = [None, None] + [pair_ops(level) for level in range(2, n + 1)]
        node_count = [rows >> level for level in range(n + 1)]

        # Slot state per level
        slot_state = [[FREE] * slots[level] for level in range(n + 1)]
        slot_node = [[-1] * slots[level] for level in range(n + 1)]
        slot_since = [[0] * slots[level] for level in range(n + 1)]
        longest_hold = [0] * (n + 1)
        level1_free_from = [0] * slots[1]
        occupancy = [0] * (n + 1)
        peak = [0] * (n + 1)
        grown = []
        words_left = {}
        next_node = [0] * (n + 1)
        ready_mask = 0
        ready_seen = 0
        dirty = set()
        own_slot_blocked = [False] * (n + 1)
        own_slot_since = [0] * (n + 1)
        own_slot_cycles = [0] * (n + 1)

        # Row buffer and ingress
        batch_full = [None] * max(1, rows // BANK_ROWS)
        accepted = 0
        accept_ready = True
        accept_marks = {}
        issued = 0
        last_issue = -period
        first_issue = None
        issue_marks = {}
        max_issue_gap = 0
        steady_from = BANK_ROWS if rows > 2 * BANK_ROWS else 0
        out0_offset, out1_offset = self.level1_offsets
        push_offset = max(self.level1_offsets) + LATENCY

        # Coefficient store
        queue_count = [0, 0]
        queue_peak = [0, 0]
        pushes_peak = 0
        reads = [0, 0]
        writes = [0, 0]
        events = [[] for _ in range(RING)]
        lane_busy = [0] * RING

        # Lanes held for the row pattern in every period
        held = [0] * period
        if self.mode == "reserved":
            for offset in (0, 0, 10, 20) + tuple(self.level1_offsets):
                held[offset % period] += 1
            if max(held) > lanes:
                raise ValueError("row pattern needs %d lanes in phase %d" % (
                    max(held), held.index(max(held))))

        # Engine
        selected = None
        fetch_node = None
        pairs = deque()
        credits_used = 0
        credits_full = False
        pair_peak = 0
        first_wave_ops = 0
        second_wave_ops = 0
        busy_marks = [0] * BUSY_RING
        busy_window = 0
        busy_peak = 0
        steady_ops = 0
        root_valid_at = None
        egress_state = EGRESS_IDLE
        egress_word = 0
        egress_return = None
        egress_reads = 0
        egress_done_at = None
        root_words = n // 2 + 1

        stalls = {
            "row_wait_buffer": 0,
            "row_wait_level1_slot": 0,
            "row_wait_lanes": 0,
            "fetch_blocked_by_write": 0,
            "fetch_wait_pair_credit": 0,
            "first_wave_wait_lanes": 0,
            "ready_node_waits_for_selection": 0,
            "queue_overflow": 0,
        }

        def make_valid(level, index):
            nonlocal root_valid_at
            slot = index % slots[level]
            slot_state[level][slot] = VALID
            if level == n:
                root_valid_at = now
            else:
                dirty.add(level + 1)

        def release(level, index):
            slot = index % slots[level]
            slot_state[level][slot] = FREE
            occupancy[level] -= 1
            hold = now - slot_since[level][slot]
            if hold > longest_hold[level]:
                longest_hold[level] = hold
            if level == 1:
                level1_free_from[slot] = now + 2
            if level >= 2:
                dirty.add(level)

        def reserve(level, index):
            slot = index % slots[level]
            if slot_state[level][slot] != FREE:
                raise RuntimeError("slot %d of level %d reserved twice" % (slot, level))
            slot_state[level][slot] = RESERVED
            slot_node[level][slot] = index
            slot_since[level][slot] = now
            occupancy[level] += 1
            grown.append(level)
            words_left[(level, index)] = level // 2 + 1

        trace_from, trace_to = self.trace or (1, 0)

        def note(text):
            if trace_from <= now <= trace_to:
                print("%8d  %s" % (now, text))

        def is_valid(level, index):
            slot = index % slots[level]
            return slot_state[level][slot] == VALID and slot_node[level][slot] == index

        def lanes_free(cycle, count):
            return lanes - held[cycle % period] - lane_busy[cycle % RING] >= count

        def take_lane(cycle):
            lane_busy[cycle % RING] += 1

        def push(cycle, level, index):
            events[cycle % RING].append(((level & 1), level, index))

        now = 0
        last_progress = time.time()
        idle_limit = 200000
        last_activity = 0
        started = time.time()

        while True:
            # Accept a row
            if accept_ready:
                if accepted in (0, 2 * BANK_ROWS, rows - BANK_ROWS):
                    accept_marks[accepted] = now
                accepted += 1
                if accepted % BANK_ROWS == 0:
                    batch_full[(accepted - 1) // BANK_ROWS] = now + INGRESS_LATENCY

            # Issue a row
            # The level-1 slot flag is registered, so a release reaches the row issue two cycles later.
            if issued < rows and (now % period == 0 if phase_locked else now - last_issue >= period):
                full = batch_full[issued // BANK_ROWS]
                level1_slot = (issued >> 1) % slots[1]
                if full is None or full + ROW_READ_LATENCY > now or last_issue + 1 > now:
                    stalls["row_wait_buffer"] += 1
                elif not (issued & 1) and (slot_state[1][level1_slot] != FREE
                                           or level1_free_from[level1_slot] > now):
                    stalls["row_wait_level1_slot"] += 1
                elif pooled and not (lanes_free(now, 2) and lanes_free(now + 10, 1)
                                     and lanes_free(now + 20, 1)
                                     and (not (issued & 1) or (lanes_free(now + out0_offset, 1)
                                                               and lanes_free(now + out1_offset, 1)))):
                    stalls["row_wait_lanes"] += 1
                else:
                    note("row %d issues" % issued)
                    if not (issued & 1):
                        reserve(1, issued >> 1)
                    if pooled:
                        for cycle in (now, now, now + 10, now + 20):
                            take_lane(cycle)
                        if issued & 1:
                            take_lane(now + out0_offset)
                            take_lane(now + out1_offset)
                    if issued & 1:
                        push(now + push_offset, 1, issued >> 1)
                    if first_issue is None:
                        first_issue = now
                    elif issued > steady_from:
                        max_issue_gap = max(max_issue_gap, now - last_issue)
                    if issued in (steady_from, rows - 1):
                        issue_marks[issued] = now
                    last_issue = now
                    last_activity = now
                    issued += 1

            # Write queued words first
            busy = [queue_count[0] > 0, queue_count[1] > 0]
            for macro in (0, 1):
                if busy[macro]:
                    queue_count[macro] -= 1
                    writes[macro] += 1

            # Read the root for the egress
            egress_reading = egress_state == EGRESS_READ
            if egress_reading and not busy[n & 1]:
                reads[n & 1] += 1
                egress_reads += 1
                egress_return = now + READ_LATENCY
                egress_state = EGRESS_WAIT

            # Fetch both children, left and right word by word
            selected_at_start = selected
            fetch_done = fetch_node is None
            if fetch_node is not None and not egress_reading:
                node = fetch_node
                right = node.reads & 1
                if not right and credits_full:
                    stalls["fetch_wait_pair_credit"] += 1
                elif busy[node.macro]:
                    stalls["fetch_blocked_by_write"] += 1
                    note("C%d read for node %d.%d waits for a write" % (node.macro, node.level,
                                                                         node.index))
                else:
                    note("C%d read %d for node %d.%d" % (node.macro, node.reads, node.level,
                                                          node.index))
                    reads[node.macro] += 1
                    node.reads += 1
                    final = node.reads > 2 * node.pairs - 2
                    if right:
                        pairs.append([now + READ_LATENCY, node, node.reads // 2 - 1, 0])
                    else:
                        credits_used += 1
                    if final and not right:
                        release(node.level - 1, 2 * node.index)
                    elif final:
                        release(node.level - 1, 2 * node.index + 1)
                        fetch_done = True
                    last_activity = now

            # Load the selected node into the fetch on the last read of the node before
            if fetch_done:
                fetch_node = selected
                selected = None

            # Generate first-wave ops from the head pair
            generated = 0
            while pairs and generated < width and pairs[0][0] < now:
                head = pairs[0]
                node = head[1]
                level = node.level
                group = ops_by_pair[level][head[2]]
                k = group[head[3]]
                issue = now + 1
                second = 0 < k < level
                if shared and not (lanes_free(issue, 1)
                                   and (not second or lanes_free(issue + LATENCY, 1))):
                    stalls["first_wave_wait_lanes"] += 1
                    break
                if shared:
                    take_lane(issue)
                    if second:
                        take_lane(issue + LATENCY)
                note("node %d.%d op %d issues in %d" % (level, node.index, k, issue))
                first_wave_ops += 1
                busy_marks[issue % BUSY_RING] = 1
                if second:
                    second_wave_ops += 1
                    if not (k & 1) or k == level - 1:
                        push(issue + 2 * LATENCY, level, node.index)
                if k == level:
                    push(issue + LATENCY, level, node.index)
                head[3] += 1
                generated += 1
                last_activity = now
                if head[3] == len(group):
                    pairs.popleft()
                    credits_used -= 1
            arrived = 0
            for entry in pairs:
                if entry[0] <= now:
                    arrived += 1
            if arrived > pair_peak:
                pair_peak = arrived

            # Select a ready node
            # The ready flags are registered from the slot state, which is itself registered, so an
            # event counts for selection two cycles later.
            if ready_seen:
                if selected_at_start is None:
                    if lowest_first:
                        level = (ready_seen & -ready_seen).bit_length() - 1
                    else:
                        level = ready_seen.bit_length() - 1
                    index = next_node[level]
                    reserve(level, index)
                    next_node[level] = index + 1
                    dirty.add(level)
                    selected = Node(level, index)
                    note("node %d.%d selected" % (level, index))
                    last_activity = now
                else:
                    stalls["ready_node_waits_for_selection"] += 1

            # Push results into the write queues
            due = events[now % RING]
            if due:
                for macro, level, index in due:
                    queue_count[macro] += 1
                    key = (level, index)
                    words_left[key] -= 1
                    if words_left[key] == 0:
                        del words_left[key]
                        make_valid(level, index)
                        note("node %d.%d complete" % (level, index))
                pushes_peak = max(pushes_peak, len(due))
                due.clear()
                for macro in (0, 1):
                    if queue_count[macro] > queue_peak[macro]:
                        queue_peak[macro] = queue_count[macro]
                    if queue_count[macro] > self.queue_depth:
                        stalls["queue_overflow"] += 1
                last_activity = now

            # Stream the root coefficients
            if egress_state != EGRESS_IDLE:
                if egress_state == EGRESS_WAIT and egress_return == now:
                    egress_state = EGRESS_LOW
                elif egress_state == EGRESS_LOW:
                    if egress_word == 0:
                        egress_word = 1
                        egress_state = EGRESS_READ
                    elif 2 * egress_word < n:
                        egress_state = EGRESS_HIGH
                    else:
                        egress_state = EGRESS_TOP
                elif egress_state == EGRESS_HIGH:
                    if egress_word < root_words - 1:
                        egress_word += 1
                        egress_state = EGRESS_READ
                    else:
                        egress_state = EGRESS_TOP
                elif egress_state == EGRESS_TOP:
                    egress_state = EGRESS_DONE
                    egress_done_at = now + 1
            elif root_valid_at is not None and now >= root_valid_at + 2:
                egress_state = EGRESS_READ

            # Sample slot use after every reserve and release of the cycle
            if grown:
                for level in grown:
                    if occupancy[level] > peak[level]:
                        peak[level] = occupancy[level]
                grown.clear()

            # Register the ready flags and the pair credit
            ready_seen = ready_mask
            if dirty:
                for level in dirty:
                    if level > n:
                        continue
                    index = next_node[level]
                    children = (index < node_count[level]
                                and is_valid(level - 1, 2 * index)
                                and is_valid(level - 1, 2 * index + 1))
                    own_free = children and slot_state[level][index % slots[level]] == FREE
                    blocked = children and not own_free
                    if blocked != own_slot_blocked[level]:
                        if blocked:
                            own_slot_since[level] = now
                        else:
                            own_slot_cycles[level] += now - own_slot_since[level]
                        own_slot_blocked[level] = blocked
                    if own_free:
                        ready_mask |= 1 << level
                    else:
                        ready_mask &= ~(1 << level)
                dirty.clear()
            credits_full = credits_used >= credit_limit

            # Count first-wave ops over the last window
            slot = now % BUSY_RING
            busy_window += busy_marks[slot]
            if issue_marks.get(steady_from, now + 1) <= now and (issued < rows or now == last_issue):
                steady_ops += busy_marks[slot]
            if now >= BUSY_WINDOW:
                old = (now - BUSY_WINDOW) % BUSY_RING
                busy_window -= busy_marks[old]
                busy_marks[old] = 0
            if busy_window > busy_peak:
                busy_peak = busy_window

            # Update row_ready for the next cycle
            batch = accepted // BANK_ROWS
            accept_ready = accepted < rows and (batch < 2 or issued >= (batch - 1) * BANK_ROWS)

            lane_busy[now % RING] = 0
            if egress_state == EGRESS_DONE:
                break
            if now - last_activity > idle_limit:
                raise RuntimeError("no progress for %d cycles at cycle %d (issued %d rows)"
                                   % (idle_limit, now, issued))
            now += 1
            if self.progress and not now & 0xFFFFF and time.time() - last_progress > 30:
                last_progress = time.time()
                print("  cycle %d, %d of %d rows issued, %.0f s" % (now, issued, rows,
                                                                     last_progress - started),
                      flush=True)

        # Check that every node and word went through once
        expected_first = sum((level + 1) << (n - level) for level in range(2, n + 1))
        expected_second = sum((level - 1) << (n - level) for level in range(2, n + 1))
        expected_writes = sum((level // 2 + 1) << (n - level) for level in range(1, n + 1))
        expected_reads = sum((2 * ((level - 1) // 2 + 1)) << (n - level)
                             for level in range(2, n + 1))
        expected_reads += root_words
        if (first_wave_ops, second_wave_ops) != (expected_first, expected_second):
            raise RuntimeError("op count %d/%d, expected %d/%d" % (
                first_wave_ops, second_wave_ops, expected_first, expected_second))
        if (sum(writes), sum(reads)) != (expected_writes, expected_reads):
            raise RuntimeError("store accesses %d/%d, expected %d/%d" % (
                sum(writes), sum(reads), expected_writes, expected_reads))
        if next_node[2:] != node_count[2:] or issued != rows or words_left:
            raise RuntimeError("instance ended with nodes or rows left over")

        total_ops = [3 * rows, 2 * rows, first_wave_ops, second_wave_ops]
        window = issue_marks[rows - 1] - issue_marks[steady_from]
        interval = window / (rows - 1 - steady_from)
        result = {
            "log_rows": n,
            "lanes": lanes,
            "mode": self.mode,
            "policy": self.policy,
            "phase_locked": phase_locked,
            "period": period,
            "cycles": egress_done_at + 1,
            "first_issue": first_issue,
            "last_issue": last_issue,
            "drain": egress_done_at - last_issue,
            "issue_interval": interval,
            "issue_window_rows": rows - 1 - steady_from,
            "max_issue_gap": max_issue_gap,
            "accept_interval": None,
            "accept_window_rows": 0,
            "lane_ops_per_row": [ops / rows for ops in total_ops],
            "lane_use": None if shared else [ops / (rows * interval) for ops in total_ops],
            "pooled_use": sum(total_ops) / (rows * interval * lanes),
            "engine_share": steady_ops / (window + 1),
            "engine_peak_window": busy_peak,
            "peak": peak,
            "longest_hold": longest_hold,
            "slots": slots[:n + 1],
            "slot_words": slot_words(slots, n),
            "reads_per_row": [count / rows for count in reads],
            "writes_per_row": [count / rows for count in writes],
            "queue_depth": self.queue_depth,
            "queue_peak": queue_peak,
            "pushes_peak": pushes_peak,
            "pair_peak": pair_peak,
            "stalls": stalls,
            "own_slot_cycles": own_slot_cycles,
            "seconds": time.time() - started,
        }
        if rows >= 4 * BANK_ROWS:
            result["accept_interval"] = ((accept_marks[rows - BANK_ROWS] - accept_marks[2 * BANK_ROWS])
                                         / (rows - 3 * BANK_ROWS))
            result["accept_window_rows"] = rows - 3 * BANK_ROWS
        return result


def report(result):
    n = result["log_rows"]
    lines = []
    lines.append("LANES = %d (%s%s, %s first), n = %d, row period %d" % (
        result["lanes"], result["mode"], ", phase locked" if result["phase_locked"] else "",
        result["policy"], n, result["period"]))
    lines.append("  cycles %d, first issue %d, last issue %d, drain %d" % (
        result["cycles"], result["first_issue"], result["last_issue"], result["drain"]))
    lines.append("  row interval %.4f (issue, %d rows), largest gap %d" % (
        result["issue_interval"], result["issue_window_rows"], result["max_issue_gap"]))
    if result["accept_interval"] is not None:
        lines.append("  accepted-row interval %.4f (%d rows)" % (
            result["accept_interval"], result["accept_window_rows"]))
    ops = result["lane_ops_per_row"]
    if result["lane_use"] is not None:
        lines.append("  lane use %s" % ", ".join(
            "%d: %.3f" % (lane, use) for lane, use in enumerate(result["lane_use"])))
    else:
        lines.append("  pooled lane use %.3f" % result["pooled_use"])
    lines.append("  first-wave issue share %.3f, peak %d in %d cycles" % (
        result["engine_share"], result["engine_peak_window"], BUSY_WINDOW))
    lines.append("  ops per row: gate and level 1 %.3f, first wave %.3f, second wave %.3f" % (
        ops[0] + ops[1], ops[2], ops[3]))
    lines.append("  peak slots by level %s" % " ".join(
        "%d:%d/%d" % (level, result["peak"][level], result["slots"][level])
        for level in range(1, n + 1)))
    lines.append("  longest slot hold by level %s" % " ".join(
        "%d:%d" % (level, result["longest_hold"][level]) for level in range(1, n)))
    lines.append("  slot words C0 %d, C1 %d" % tuple(result["slot_words"]))
    lines.append("  per row C0 %.3f reads %.3f writes, C1 %.3f reads %.3f writes" % (
        result["reads_per_row"][0], result["writes_per_row"][0],
        result["reads_per_row"][1], result["writes_per_row"][1]))
    lines.append("  write queue peak C0 %d, C1 %d of %d, pushes in one cycle %d, pair queue peak %d" % (
        result["queue_peak"][0], result["queue_peak"][1], result["queue_depth"],
        result["pushes_peak"], result["pair_peak"]))
    lines.append("  stalls %s" % ", ".join("%s %d" % item for item in result["stalls"].items()))
    blocked = [(level, cycles) for level, cycles in enumerate(result["own_slot_cycles"]) if cycles]
    if blocked:
        lines.append("  cycles a level waited for its own slot %s" % " ".join(
            "%d:%d" % item for item in blocked))
    lines.append("  run time %.1f s" % result["seconds"])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Bosham-PPU scheduler cycle model")
    parser.add_argument("--log-rows", type=int, nargs="+", default=[8, 12])
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--slots", default="planned")
    parser.add_argument("--mode", choices=["static", "pooled", "reserved"])
    parser.add_argument("--policy", choices=["lowest", "highest"], default="lowest",
                        help="which ready level the engine selects first")
    parser.add_argument("--phase-locked", choices=["yes", "no"])
    parser.add_argument("--first-wave-width", type=int, default=1)
    parser.add_argument("--pair-credits", type=int, default=4,
                        help="child word pairs between their left read and their last op")
    parser.add_argument("--queue-depth", type=int, default=4)
    parser.add_argument("--level1-offsets", default="31,32",
                        help="issue offsets of the level-1 ops from the odd row's issue")
    parser.add_argument("--trace", help="print events in cycles FROM:TO")
    parser.add_argument("--json", help="append each result as one JSON line to this file")
    parser.add_argument("--expect-interval", type=float,
                        help="fail unless every run sustains this row interval")
    arguments = parser.parse_args()

    slots = parse_slots(arguments.slots)
    phase_locked = None if arguments.phase_locked is None else arguments.phase_locked == "yes"
    trace = tuple(int(item) for item in arguments.trace.split(":")) if arguments.trace else None
    level1_offsets = tuple(int(item) for item in arguments.level1_offsets.split(","))
    failures = 0
    for lanes in arguments.lanes:
        for log_rows in arguments.log_rows:
            print("running LANES = %d, n = %d, slots %s, %s first" % (
                lanes, log_rows, arguments.slots, arguments.policy), flush=True)
            try:
                model = ScheduleModel(log_rows, lanes, slots, arguments.mode, arguments.policy,
                                      phase_locked, arguments.first_wave_width,
                                      arguments.pair_credits, arguments.queue_depth, trace,
                                      level1_offsets)
                result = model.run()
            except ValueError as error:
                print("  not schedulable: %s" % error)
                failures += 1
                continue
            print(report(result), flush=True)
            if arguments.json:
                record = dict(result, slots_option=arguments.slots,
                              pair_credits=arguments.pair_credits,
                              first_wave_width=arguments.first_wave_width,
                              level1_offsets=arguments.level1_offsets)
                with open(arguments.json, "a") as handle:
                    handle.write(json.dumps(record) + "\n")
            if result["stalls"]["queue_overflow"]:
                print("  FAIL: write queue deeper than %d" % arguments.queue_depth)
                failures += 1
            if (arguments.expect_interval is not None
                    and result["issue_interval"] > arguments.expect_interval + 1e-9):
                print("  FAIL: row interval %.4f above %.4f" % (result["issue_interval"],
                                                                arguments.expect_interval))
                failures += 1
    if failures:
        print("schedule model: %d failures" % failures)
        sys.exit(1)


if __name__ == "__main__":
    main()
