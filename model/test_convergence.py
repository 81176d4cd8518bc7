#!/usr/bin/env python3
# Quantized LMS convergence test

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channels
import echo_model as model
from test_support import Results

WINDOWS = 400
EDGE = 64
STEP = 3
AVERAGE = 16
TARGET_DB = -20.0
WINDOW_LIMIT = 300


def quantize(values):
    parts = np.stack((values.real, values.imag), axis=-1) * 32768
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def plain_update(C, E, U, step):
    # Apply mu = 2^-step to the Q1.15 product without the gain of 2^11
    product_real = E[:, 0] * U[:, 0] + E[:, 1] * U[:, 1]
    product_imag = E[:, 1] * U[:, 0] - E[:, 0] * U[:, 1]
    change = model.rne(np.stack((product_real, product_imag), axis=-1), 16 + step)
    return model.sat16(C + change), np.count_nonzero(change)


def power(values):
    return float(np.sum(values.astype(np.float64) ** 2))


results = Results(f"convergence at step {STEP}, K = {model.STEP_BASE}, G = {EDGE}, all 2,048 subcarriers, "
                  f"{WINDOWS} windows")
started = time.time()
rng = np.random.default_rng(9)
starts = channels.window_starts(WINDOWS)
reference = channels.downstream_reference((starts[-1] + 2 * channels.N) // (channels.N + channels.CYCLIC_PREFIX) + 2,
                                          rng)
quantized = quantize(reference)
spectra = [model.window_spectra(quantized, s, EDGE) for s in starts]

for name in channels.CHANNELS:
    echo_signal = channels.echo((quantized[:, 0] + 1j * quantized[:, 1]) / 32768.0, channels.echo_response(name))
    received = quantize(channels.received_spectra(echo_signal, starts))

    # Run the bit-exact canceller and updater, and the same with a plain step
    coefficients = np.zeros((model.N, 2), dtype=np.int64)
    plain = np.zeros((model.N, 2), dtype=np.int64)
    residual, plain_residual = [], []
    moved = 0
    for window in range(WINDOWS):
        s_values, u_values = spectra[window]["S"], spectra[window]["U"]
        cleaned = model.cancel(received[window], coefficients, s_values)
        residual.append(power(cleaned) / power(received[window]))
        coefficients = model.update(coefficients, cleaned, u_values, STEP)
        plain_cleaned = model.cancel(received[window], plain, s_values)
        plain_residual.append(power(plain_cleaned) / power(received[window]))
        plain, count = plain_update(plain, plain_cleaned, u_values, STEP)
        moved += count
        if (window + 1) % 100 == 0:
            print(f"  {name}: window {window + 1}, residual {10 * np.log10(np.mean(residual[-AVERAGE:])):.1f} dB",
                  flush=True)

    # Find where the running average first reaches the target
    average = 10 * np.log10(np.convolve(residual, np.ones(AVERAGE) / AVERAGE, mode="valid"))
    reached = np.flatnonzero(average <= TARGET_DB)
    crossing = int(reached[0]) + AVERAGE if len(reached) else None
    final = float(10 * np.log10(np.mean(residual[-4 * AVERAGE:])))
    results.check(f"{name}: residual 20 dB down", crossing is not None and crossing <= WINDOW_LIMIT,
                  f"average of {AVERAGE} windows at {TARGET_DB:.0f} dB after {crossing} windows "
                  f"(limit {WINDOW_LIMIT}), {final:.1f} dB over the last {4 * AVERAGE}")

    # Compare the final level with the float model's converged coefficients
    float_spectra = channels.float_spectra(quantized[:, 0] / 32768.0 + 1j * quantized[:, 1] / 32768.0, starts, EDGE)
    float_received = channels.received_spectra(echo_signal, starts)
    converged = channels.converged_coefficients(float_spectra, float_received)
    floor = channels.residual_db(converged, float_spectra, float_received)
    results.check(f"{name}: final level near the float model", abs(final - floor) <= 1.0,
                  f"bit-exact {final:.2f} dB, float {floor:.2f} dB")

    # Show that a plain step never moves the coefficients
    updates = WINDOWS * model.N * 2
    plain_final = float(10 * np.log10(np.mean(plain_residual[-4 * AVERAGE:])))
    results.check(f"{name}: plain mu = 2^-{STEP} stays at zero",
                  np.abs(plain).max() <= 1 and plain_final > -0.1 and moved < 1e-4 * updates,
                  f"{moved} of {updates} part updates non-zero, largest coefficient {np.abs(plain).max()} LSB, "
                  f"residual {plain_final:.2f} dB")

print(f"  run time {time.time() - started:.1f} s")
results.finish()
