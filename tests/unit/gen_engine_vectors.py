#!/usr/bin/env python3
# Transform engine unit test vectors

import argparse
import contextlib
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import echo_model as model

N = model.N
RING = 4096
RING_ROWS = RING // 4
FULL_SCALE = 32767
CASE_FIELDS = 8
NO_ABORT = 0xFFFF
WRITES_PER_WINDOW = 48

# Windows in run order: ring offset of x[s], edge length, stop, and whether a stop is a core reset
# A stop is (pass index 0 .. 17, cycle within the pass); the next window is always a clean one.
CASES = [
    dict(offset=1000, edge=16, note="aligned, saturating pattern"),
    dict(offset=2049, edge=128, note="offset 1 mod 4"),
    dict(offset=4095, edge=32, note="offset 3 mod 4, window wraps at once"),
    dict(offset=10, edge=128, note="offset 2 mod 4, edge wraps below 0"),
    dict(offset=2600, edge=0, note="aligned, no edge"),
    dict(offset=3003, edge=64, note="offset 3 mod 4, window wraps"),
    dict(offset=500, edge=64, stop=(8, 100), note="abort in B"),
    dict(offset=501, edge=16, note="offset 1 mod 4 after an abort"),
    dict(offset=1700, edge=128, stop=(0, 200), note="abort in the first pass of A"),
    dict(offset=1998, edge=128, note="offset 2 mod 4 after an abort"),
    dict(offset=3500, edge=32, stop=(11, 300), note="abort in the sum pass"),
    dict(offset=3584, edge=64, note="aligned after an abort"),
    dict(offset=777, edge=128, stop=(13, 40), reset=True, note="core reset in R"),
    dict(offset=4064, edge=128, note="aligned at the wrap after a reset"),
]


@contextlib.contextmanager
def without_saturation():
    saved = model.sat16
    model.sat16 = lambda z: z
    try:
        yield
    finally:
        model.sat16 = saved


def needed_rows(offset, edge):
    positions = (offset - edge + np.arange(N + edge)) % RING
    return set((positions >> 2).tolist())


def window_input(ring, offset, edge):
    start = offset + RING
    x = np.zeros((start + N, 2), dtype=np.int64)
    index = np.arange(start - edge, start + N)
    x[index] = ring[index % RING]
    return x, start


def square_phasor(length, bin_index, first):
    angle = 2 * np.pi * bin_index * (first + np.arange(length)) / N
    pattern = np.empty((length, 2), dtype=np.int64)
    pattern[:, 0] = np.where(np.cos(angle) >= 0, FULL_SCALE, -FULL_SCALE - 1)
    pattern[:, 1] = np.where(np.sin(angle) >= 0, FULL_SCALE, -FULL_SCALE - 1)
    return pattern


def plant_saturation(ring, offset, edge):
    # A square phasor drives the butterflies past full scale; an inverted tail and a matching low end
    # make the edge difference full scale, so the edge inputs and the sum saturate too.
    pattern = square_phasor(N, 64, 0)
    pattern[N - edge:] = np.clip(-pattern[N - edge:], -FULL_SCALE - 1, FULL_SCALE)
    ring[(offset + np.arange(N)) % RING] = pattern
    ring[(offset - edge + np.arange(edge)) % RING] = square_phasor(edge, 64, N - edge)


def saturation_points(x, start, edge):
    points = []
    v_b, v_r = model.edge_inputs(x, start, edge)
    with without_saturation():
        wide_b, wide_r = model.edge_inputs(x, start, edge)
    if not (np.array_equal(v_b, wide_b) and np.array_equal(v_r, wide_r)):
        points.append("edge inputs")
    a = model.transform(x[start:start + N], "A", edge)
    with without_saturation():
        wide_a = model.transform(x[start:start + N], "A", edge)
    if not np.array_equal(a, wide_a):
        points.append("butterflies")
    b = model.transform(v_b, "B", edge)
    if not np.array_equal(model.add_spectra(a, b), a + b):
        points.append("sum")
    return points


def pack_rows(ring):
    words = model.pack_word(ring[:, 0], ring[:, 1]).reshape(RING_ROWS, 4)
    return [sum(int(words[row, lane]) << (32 * lane) for lane in range(4)) for row in range(RING_ROWS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "engine", "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)

    # Fill the ring with full-range samples, plus the saturating window of the first case
    ring = generator.integers(-FULL_SCALE - 1, FULL_SCALE + 1, size=(RING, 2), dtype=np.int64)
    plant_saturation(ring, CASES[0]["offset"], CASES[0]["edge"])
    initial_rows = pack_rows(ring)

    case_words = []
    write_rows = []
    write_data = []
    expected = []
    exercised = set()
    for number, case in enumerate(CASES):
        offset, edge = case["offset"], case["edge"]
        stop = case.get("stop")
        x, start = window_input(ring, offset, edge)
        spectra = model.window_spectra(x, start, edge)
        points = saturation_points(x, start, edge)
        exercised.update(points)
        print(f"case {number}: offset {offset}, edge {edge}, {case['note']}"
              + (f", saturates {', '.join(points)}" if points else ""))

        # Expect S and R in natural order
        for name in ("S", "R"):
            expected += [int(w) for w in model.pack_word(spectra[name][:, 0], spectra[name][:, 1])]

        # Rewrite ring rows that this window does not read, while it runs
        first_write = len(write_rows)
        if stop is None:
            free = sorted(set(range(RING_ROWS)) - needed_rows(offset, edge))
            rows = generator.choice(free, size=WRITES_PER_WINDOW, replace=False)
            for row in rows:
                samples = generator.integers(-FULL_SCALE - 1, FULL_SCALE + 1, size=(4, 2), dtype=np.int64)
                ring[4 * row:4 * row + 4] = samples
                words = model.pack_word(samples[:, 0], samples[:, 1])
                write_rows.append(int(row))
                write_data.append(sum(int(words[lane]) << (32 * lane) for lane in range(4)))

        stop_pass, stop_cycle = stop if stop else (NO_ABORT, 0)
        case_words += [offset, edge, stop_pass, stop_cycle, int(case.get("reset", False)),
                       first_write, len(write_rows) - first_write, int(stop is None)]

    missing = {"edge inputs", "butterflies", "sum"} - exercised
    if missing:
        sys.exit(f"no case saturates the {', '.join(sorted(missing))}")

    def write_hex(name, values, digits):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(f"{value:0{digits}x}" for value in values) + "\n")

    write_hex("ring.hex", initial_rows, 32)
    write_hex("cases.hex", case_words, 8)
    write_hex("write_rows.hex", write_rows or [0], 8)
    write_hex("write_data.hex", write_data or [0], 32)
    write_hex("expected.hex", expected, 8)
    with open(os.path.join(arguments.out, "count.hex"), "w") as handle:
        handle.write(f"{len(CASES):08x}\n")
    print(f"wrote {len(CASES)} windows and {len(write_rows)} ring writes to {arguments.out}")


if __name__ == "__main__":
    main()
