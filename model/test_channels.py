#!/usr/bin/env python3
# Echo channel and edge length tests

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channels
import echo_model as model
from test_support import Results

EDGES = model.EDGE_LENGTHS
RESET_EDGE = 64

parser = argparse.ArgumentParser()
parser.add_argument("--quick", action="store_true")
arguments = parser.parse_args()
train, test = (128, 64) if arguments.quick else (1024, 512)

results = Results(f"echo channels, {train} windows to converge and {test} to measure")

# Check the channels themselves
short = channels.echo_response("short")
dispersive = channels.echo_response("dispersive")
tail = dispersive[channels.SHORT_DELAY + 1:]
tail_db = 10 * np.log10(np.sum(np.abs(tail) ** 2) / abs(dispersive[channels.SHORT_DELAY]) ** 2)
results.check("short channel", np.count_nonzero(short) == 1 and short[40] == 0.5, "gain 0.5 at 40 samples")
results.check("dispersive tail", abs(tail_db + 20.0) < 0.01 and len(tail) == 300,
              f"{len(tail)} samples from delay 41, {tail_db:.2f} dB against the short path, falling 30 dB")
rng = np.random.default_rng(5)
reference = channels.downstream_reference(8, rng)
level = 20 * np.log10(np.sqrt(np.mean(reference.real ** 2)))
prefix_ok = np.allclose(reference[:channels.CYCLIC_PREFIX], reference[channels.N:channels.N + channels.CYCLIC_PREFIX])
results.check("reference level and prefix", abs(level + 12.0) < 0.3 and prefix_ok, f"{level:.2f} dBFS per part, CP 256")

# Compare the float spectra with the bit-exact model
quantized = np.clip(np.round(np.stack((reference.real, reference.imag), 1) * 32768), -32768, 32767).astype(np.int64)
start = 3000
exact = model.window_spectra(quantized, start, 64)
floating = channels.float_spectra((quantized[:, 0] + 1j * quantized[:, 1]) / 32768.0, np.array([start]), 64)
worst = 0.0
for name in ("A", "B", "R", "S"):
    error = exact[name][:, 0] + 1j * exact[name][:, 1] - floating[name][0] * 32768
    worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
results.check("float spectra match the bit-exact model", worst < 4.0, f"worst {worst:.2f} LSB over A, B, R and S")

# Check the model on a cyclic echo, which the correction can only spoil
starts = channels.window_starts(train + test)
cyclic_reference = channels.downstream_reference((starts[-1] + 2 * channels.N) // 2304 + 2, rng)
cyclic = {}
for edge in (0, 128):
    spectra = channels.float_spectra(cyclic_reference, starts, edge)
    received = channels.received_spectra(cyclic_reference * 0.5, starts)
    coefficients = channels.converged_coefficients({k: v[:train] for k, v in spectra.items()}, received[:train])
    cyclic[edge] = channels.residual_db(coefficients, {k: v[train:] for k, v in spectra.items()}, received[train:])
results.check("single path at the window start", cyclic[0] < -200 and -15.0 < cyclic[128] < -12.0,
              f"{cyclic[0]:.0f} dB without correction, {cyclic[128]:.1f} dB at G = 128")

# Measure the cancellation on both channels
table = channels.cancellation_table(EDGES, train, test)
default = channels.choose_default(table, EDGES)
print("  edge length   short (dB)   dispersive (dB)   remark")
for edge in EDGES:
    remark = "correction off" if edge == 0 else ("default" if edge == default else "")
    print(f"  {edge:11d}   {table['short', edge]:10.2f}   {table['dispersive', edge]:15.2f}   {remark}".rstrip())
best_short = min(table["short", edge] for edge in EDGES)
results.check("correction helps both channels", all(table[c, default] < table[c, 0] - 3.0 for c in channels.CHANNELS),
              f"G = {default} against G = 0")
results.check("default edge length equals the EDGE reset value", default == RESET_EDGE,
              f"measured {default} (best dispersive within 1 dB of the best short, {best_short:.2f} dB), "
              f"reset value {RESET_EDGE}")

results.finish()
