#!/usr/bin/env python3
# Exhaustive memory bank check

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo_model as model
from test_support import Results

N = model.N
ROWS = N // 4
RING_ROWS = 1024
OFFSETS = 4096
SPANS = (2048, 512, 128, 32, 8, 2)
GAP = 2
ROW_PERIOD = 40
BURST_GAP = 16
TRANSFORMS = (("A", 0), ("B", 1), ("R", 1))
ACCESS_NAMES = ("read", "write")


# Engine pipeline: a row is written DELAY cycles after its read, and the sum
# pass reads the A row SUM_A_LAG cycles after the B row at the same position.
DELAY = 18
SUM_A_LAG = 9


def digit_sum(row):
    row = np.asarray(row)
    return (row & 3) + ((row >> 2) & 3) + ((row >> 4) & 3) + ((row >> 6) & 3) + ((row >> 8) & 1)


def working_macro(row, buffer, broken):
    if broken == "rowmod":
        return (np.asarray(row) + buffer) % 4
    if broken == "buffer":
        return digit_sum(row) % 4
    return (digit_sum(row) + buffer) % 4


def pass_groups(span):
    if span >= 32:
        stride = span // 16
        first = np.array([r for r in range(ROWS) if r % (4 * stride) < stride])
        return first[:, None] + stride * np.arange(4)[None, :]
    return 4 * np.arange(ROWS // 4)[:, None] + np.arange(4)[None, :]


def read_schedule(span, buffer, width, broken):
    groups = pass_groups(span)
    macros = working_macro(groups, buffer, broken)
    group_index = np.arange(len(groups))[:, None]
    if width == 4:
        slot = group_index
        base = np.zeros_like(group_index)
    else:
        slot = group_index // 2
        base = group_index % 2

    # Rank each row by its macro, counted from the group's first macro
    key = ((macros - base) % 4) * 4 + np.arange(4)[None, :]
    rank = np.argsort(np.argsort(key, axis=1), axis=1)
    relative = np.empty(ROWS, dtype=np.int64)
    row_slot = np.empty(ROWS, dtype=np.int64)
    relative[groups] = 4 * slot + rank
    row_slot[groups] = np.broadcast_to(slot, groups.shape)
    return groups, relative, row_slot


class Timeline:
    def __init__(self):
        self.columns = {name: [] for name in ("cycle", "macro", "access", "transform", "pass", "buffer", "row")}

    def add(self, cycle, macro, access, transform, pass_number, buffer, row):
        count = len(np.atleast_1d(cycle))
        for name, value in (("cycle", cycle), ("macro", macro), ("access", access), ("transform", transform),
                            ("pass", pass_number), ("buffer", buffer), ("row", row)):
            self.columns[name].append(np.broadcast_to(np.asarray(value, dtype=np.int64), (count,)))

    def arrays(self):
        return {name: np.concatenate(parts) for name, parts in self.columns.items()}


def describe_working(events, index):
    transform = "ABR"[events["transform"][index]] if events["transform"][index] < 3 else "burst"
    where = f"pass {events['pass'][index]} of {transform}" if transform != "burst" else "burst"
    return (f"{where} {ACCESS_NAMES[events['access'][index]]} of buffer {'XY'[events['buffer'][index]]} "
            f"row {events['row'][index]}")


def build_engine(width, delay, broken, results, label):
    working = Timeline()
    first_pass_rows = {}
    pass_lengths = []
    start = 0
    last_write = -1
    hazards = []

    for transform_index, (name, buffer) in enumerate(TRANSFORMS):
        for pass_number, span in enumerate(SPANS, 1):
            sum_pass = name == "B" and pass_number == 6
            order_buffer = 0 if sum_pass else buffer
            groups, relative, slot = read_schedule(span, order_buffer, 4 if sum_pass else width, broken)
            rows = np.arange(ROWS)
            reads = start + relative
            writes = reads + delay

            # Check the schedule covers every row once
            per_cycle = 1 if sum_pass else width // 4
            if not np.array_equal(np.sort(groups.ravel()), np.arange(ROWS)) or \
                    np.bincount(relative).max() != per_cycle:
                hazards.append(f"pass {pass_number} of {name} does not read each row once at {per_cycle} a cycle")
            if reads.min() <= last_write:
                hazards.append(f"pass {pass_number} of {name} reads before the previous pass has written")
            group_reads = reads[groups]
            group_writes = writes[groups]
            if np.any(group_reads.max(axis=1) >= group_writes.min(axis=1)):
                hazards.append(f"pass {pass_number} of {name} writes a group before reading all of it")

            # Add the working accesses
            if pass_number == 1:
                working.add(writes, working_macro(rows, buffer, broken), 1, transform_index, 1, buffer, rows)
                first_pass_rows[name] = (reads, slot, groups)
            elif sum_pass:
                working.add(reads, working_macro(rows, 1, broken), 0, transform_index, 6, 1, rows)
                working.add(reads + SUM_A_LAG, working_macro(rows, 0, broken), 0, transform_index, 6, 0, rows)
                working.add(writes, working_macro(rows, 0, broken), 1, transform_index, 6, 0, rows)
            else:
                working.add(reads, working_macro(rows, buffer, broken), 0, transform_index, pass_number, buffer, rows)
                working.add(writes, working_macro(rows, buffer, broken), 1, transform_index, pass_number, buffer, rows)

            last_write = writes.max()
            next_start = last_write + 1 + GAP
            pass_lengths.append(next_start - start)
            start = next_start

    engine_cycles = start
    lengths = sorted(set(int(n) for n in pass_lengths))
    results.check(f"{label}: engine schedule hazards", not hazards,
                  "; ".join(hazards) or f"pass lengths {lengths}, {engine_cycles} cycles for the three transforms")

    # Add the burst reads of S and R, one subcarrier a cycle
    burst_start = engine_cycles + BURST_GAP
    subcarrier = np.arange(N)
    spectrum_row = model.digit_reverse(subcarrier) >> 2
    burst_cycles = burst_start + subcarrier
    working.add(burst_cycles, working_macro(spectrum_row, 0, broken), 0, 3, 0, 0, spectrum_row)
    working.add(burst_cycles, working_macro(spectrum_row, 1, broken), 0, 3, 0, 1, spectrum_row)

    # Add the coefficient reads and write-backs
    coefficient_row = np.arange(ROWS)
    coefficient_reads = burst_start + 4 * coefficient_row
    coefficient = {"cycle": np.concatenate((coefficient_reads, coefficient_reads + delay)),
                   "macro": np.concatenate((coefficient_row % 2, coefficient_row % 2)),
                   "access": np.repeat([0, 1], ROWS), "row": np.concatenate((coefficient_row, coefficient_row))}
    return working.arrays(), coefficient, first_pass_rows, pass_lengths, engine_cycles


def first_conflict(cycles, macros, macro_count):
    key = cycles * macro_count + macros
    values, counts = np.unique(key, return_counts=True)
    if counts.max() <= 1:
        return None, 1
    clash = values[np.argmax(counts > 1)]
    return (clash // macro_count, clash % macro_count), int(counts.max())


def history_events(first_pass_rows, edge, broken):
    cycles, offsets, seconds, labels = [], [], [], []
    rows = np.arange(ROWS)

    # List the window rows of pass 1 of A
    reads, _, _ = first_pass_rows["A"]
    for second in (0, 1):
        cycles.append(reads)
        offsets.append(rows + second)
        seconds.append(np.full(ROWS, second))
        labels += [f"pass 1 of A, window row {r}, ring row s/4+{r + second}" for r in rows]

    # List both ends of the edge rows of pass 1 of B and R
    edge_rows = np.arange(ROWS - edge // 4, ROWS)
    for name in ("B", "R"):
        reads, slot, _ = first_pass_rows[name]
        group_start = reads.min() + 4 * slot[edge_rows]
        for end, ring_shift, cycle_shift in (("low", -ROWS, 0), ("high", 0, 0 if broken == "edge" else 1)):
            for second in (0, 1):
                cycles.append(group_start + cycle_shift)
                offsets.append(edge_rows + ring_shift + second)
                seconds.append(np.full(len(edge_rows), second))
                labels += [f"pass 1 of {name}, {end} end of row {r}, ring row s/4{ring_shift + r + second:+d}"
                           for r in edge_rows]
    return np.concatenate(cycles), np.concatenate(offsets), np.concatenate(seconds), labels


def check_history(first_pass_rows, edge, broken):
    cycles, row_offsets, seconds, labels = history_events(first_pass_rows, edge, broken)

    # Merge reads of one ring row in one cycle, which never depends on s
    key = cycles * RING_ROWS + row_offsets % RING_ROWS
    order = np.lexsort((seconds, key))
    key, cycles, row_offsets, seconds = key[order], cycles[order], row_offsets[order], seconds[order]
    distinct = np.concatenate(([True], key[1:] != key[:-1]))
    cycles, row_offsets, seconds = cycles[distinct], row_offsets[distinct], seconds[distinct]

    # Lay the reads out as a matrix of cycles by read slots
    cycle_list, slot_start, per_cycle = np.unique(cycles, return_index=True, return_counts=True)
    slots = per_cycle.max()
    slot = np.arange(len(cycles)) - np.repeat(slot_start, per_cycle)
    column = np.repeat(np.arange(len(cycle_list)), per_cycle)
    offset_matrix = np.zeros((len(cycle_list), slots), dtype=np.int64)
    present = np.zeros((len(cycle_list), slots), dtype=bool)
    second = np.zeros((len(cycle_list), slots), dtype=bool)
    offset_matrix[column, slot] = row_offsets
    present[column, slot] = True
    second[column, slot] = seconds == 1

    # Count the reads per macro for every offset s
    s = np.arange(OFFSETS)[:, None, None]
    valid = present[None] & (~second[None] | (s % 4 != 0))
    macro = (((s >> 2) + offset_matrix[None]) % 4).astype(np.int8)
    counts = np.stack([(valid & (macro == m)).sum(axis=2) for m in range(4)], axis=2)
    busiest = int(counts.max())
    if busiest <= 1:
        return None, busiest

    # Describe the first conflict
    first_s, first_column, first_macro = np.argwhere(counts > 1)[0]
    s_value = int(first_s)
    cycle = int(cycle_list[first_column])
    all_cycles, all_offsets, all_seconds, _ = history_events(first_pass_rows, edge, broken)
    ring_now = ((s_value >> 2) + all_offsets) % RING_ROWS
    hits = (all_cycles == cycle) & (ring_now % 4 == first_macro) & ((all_seconds == 0) | (s_value % 4 != 0))
    detail = [labels[i] for i in np.flatnonzero(hits)]
    return (s_value, cycle, int(first_macro), detail), busiest


# Only s mod 16 shapes the history pattern: the read cycles do not depend on s, a ring row
# ((s >> 2) + o) mod 1024 lies in macro ((s >> 2) + o) mod 4, which depends on bits 3:2 of s only,
# and the second ring row of a window row is read exactly when bits 1:0 of s are nonzero.
def ring_write_waits(first_pass_rows, edge):
    cycles, row_offsets, seconds, _ = history_events(first_pass_rows, edge, None)
    start = cycles.min()
    length = cycles.max() - start + 1
    busy = np.zeros((16, length, 4), dtype=bool)
    for s in range(16):
        use = (seconds == 0) | (s % 4 != 0)
        busy[s, cycles[use] - start, ((s >> 2) + row_offsets[use]) % 4] = True

    # Simulate an in-order ring writer at one row per 40 cycles through each first pass
    s, first_macro, phase = [a.ravel() for a in np.meshgrid(np.arange(16), np.arange(4), np.arange(ROW_PERIOD),
                                                            indexing="ij")]
    longest = 0
    deepest = 0
    for name in ("A", "B", "R"):
        reads, _, _ = first_pass_rows[name]
        written = np.zeros(len(s), dtype=np.int64)
        for cycle in range(reads.min(), reads.max() + 3 * ROW_PERIOD):
            arrived = (cycle - reads.min() - phase) // ROW_PERIOD + 1
            deepest = max(deepest, int((arrived - written).max()))
            head_macro = (first_macro + written) % 4
            free = np.ones(len(s), dtype=bool)
            if cycle - start < length:
                free = ~busy[s, cycle - start, head_macro]
            write = (written < arrived) & free
            if write.any():
                arrival = reads.min() + phase + ROW_PERIOD * written
                longest = max(longest, int((cycle - arrival)[write].max()))
            written += write
    return longest, deepest


def run(widths, delay, broken, show_waits):
    results = Results(f"bank check, delay {delay}" + (f", broken mapping '{broken}'" if broken else ""))
    started = time.time()
    conflict_shown = False
    for width in widths:
        label = f"W={width}"
        working, coefficient, first_pass_rows, pass_lengths, engine_cycles = \
            build_engine(width, delay, broken, results, label)
        if delay == DELAY and not broken:
            expected = {4: (532, 9576), 8: (276, 5224)}[width]
            results.check(f"{label}: transform time", (pass_lengths[0], engine_cycles) == expected,
                          f"pass {pass_lengths[0]} cycles, window {engine_cycles} cycles, specified {expected}")

        # Count the working accesses
        clash, busiest = first_conflict(working["cycle"], working["macro"], 4)
        detail = f"{len(working['cycle'])} accesses, at most {busiest} per macro per cycle"
        if clash and not conflict_shown:
            hits = np.flatnonzero((working["cycle"] == clash[0]) & (working["macro"] == clash[1]))
            detail += f"; first conflict at cycle {clash[0]} on working macro {clash[1]}: " + \
                      " and ".join(describe_working(working, i) for i in hits)
            conflict_shown = True
        results.check(f"{label}: working macros", clash is None, detail)

        # Count the coefficient accesses
        clash, busiest = first_conflict(coefficient["cycle"], coefficient["macro"], 2)
        detail = f"{len(coefficient['cycle'])} accesses, at most {busiest} per macro per cycle"
        if clash and not conflict_shown:
            hits = np.flatnonzero((coefficient["cycle"] == clash[0]) & (coefficient["macro"] == clash[1]))
            detail += f"; first conflict at cycle {clash[0]} on coefficient macro {clash[1]}: " + " and ".join(
                f"{ACCESS_NAMES[coefficient['access'][i]]} of row {coefficient['row'][i]}" for i in hits)
            conflict_shown = True
        results.check(f"{label}: coefficient macros", clash is None, detail)

        # Check that the edge rows are the fourth rows of their groups
        _, _, groups = first_pass_rows["B"]
        edge_rows = np.arange(ROWS - 128 // 4, ROWS)
        fourth = np.isin(edge_rows, groups[:, 3])
        results.check(f"{label}: edge rows lie in the fourth row of a group", bool(fourth.all()),
                      f"rows {edge_rows[0]} .. {edge_rows[-1]} of pass 1")

        # Count the history reads for every offset and edge length
        for edge in model.EDGE_LENGTHS:
            clash, busiest = check_history(first_pass_rows, edge, broken)
            detail = f"s = 0 .. 4095, at most {busiest} read per macro per cycle"
            if clash and not conflict_shown:
                s, cycle, macro, hits = clash
                detail += f"; first conflict at s = {s}, cycle {cycle}, history macro {macro}: " + " and ".join(hits)
                conflict_shown = True
            if show_waits and clash is None:
                longest, deepest = ring_write_waits(first_pass_rows, edge)
                detail += f"; ring writes wait at most {longest} cycles, {deepest} rows staged"
            results.check(f"{label}, G={edge}: history macros", clash is None, detail)

    print(f"run time {time.time() - started:.1f} s", flush=True)
    results.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, choices=(4, 8), action="append")
    parser.add_argument("--delay", type=int, default=DELAY)
    parser.add_argument("--broken", nargs="?", const="rowmod", choices=("rowmod", "buffer", "edge"))
    parser.add_argument("--no-waits", action="store_true")
    arguments = parser.parse_args()
    run(arguments.width or [4, 8], arguments.delay, arguments.broken, not arguments.no_waits)


if __name__ == "__main__":
    main()
