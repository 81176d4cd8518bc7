#!/usr/bin/env python3
# Transform model tests

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo_model as model
from test_support import Results

N = model.N
# Allow half an LSB of rounding per pass, which also covers the measured twiddle error
ERROR_BOUND = 3.0
rng = np.random.default_rng(20240611)


# Scalar reference written from the pass formulas, one butterfly at a time

def reference_magnitude(value):
    return min(math.floor(32768.0 * abs(value) + 0.5), 32767)


def reference_twiddle(e):
    theta = 2.0 * math.pi * e / N
    cos_value = math.copysign(reference_magnitude(math.cos(theta)), math.cos(theta))
    sin_value = math.copysign(reference_magnitude(math.sin(theta)), math.sin(theta))
    return int(cos_value), -int(sin_value)


def reference_rne(z, q):
    floor = z >> q
    remainder = z - (floor << q)
    half = 1 << (q - 1)
    if remainder > half or (remainder == half and floor % 2 == 1):
        floor += 1
    return floor


def reference_sat16(z):
    return max(-32768, min(32767, z))


def reference_transform(v):
    buffer = [(int(i), int(q)) for i, q in v]
    for span in (2048, 512, 128, 32, 8):
        quarter = span // 4
        for n in range(N):
            j = n % span
            if j >= quarter:
                continue
            a = [buffer[n + i * quarter] for i in range(4)]
            t0 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
            t1 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
            t2 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
            t3 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
            y = [(t0[0] + t2[0], t0[1] + t2[1]),
                 (t1[0] + t3[1], t1[1] - t3[0]),
                 (t0[0] - t2[0], t0[1] - t2[1]),
                 (t1[0] - t3[1], t1[1] + t3[0])]
            buffer[n] = (reference_sat16(reference_rne(y[0][0], 2)),
                         reference_sat16(reference_rne(y[0][1], 2)))
            for k in (1, 2, 3):
                w_real, w_imag = reference_twiddle((k * j * (N // span)) % N)
                z_real = y[k][0] * w_real - y[k][1] * w_imag
                z_imag = y[k][0] * w_imag + y[k][1] * w_real
                buffer[n + k * quarter] = (reference_sat16(reference_rne(z_real, 17)),
                                           reference_sat16(reference_rne(z_imag, 17)))
    for n in range(0, N, 2):
        a0, a1 = buffer[n], buffer[n + 1]
        buffer[n] = (reference_sat16(reference_rne(a0[0] + a1[0], 1)),
                     reference_sat16(reference_rne(a0[1] + a1[1], 1)))
        buffer[n + 1] = (reference_sat16(reference_rne(a0[0] - a1[0], 1)),
                         reference_sat16(reference_rne(a0[1] - a1[1], 1)))
    return np.array(buffer, dtype=np.int64)


# Signal helpers

def gaussian(count, rms=8192.0):
    return np.clip(np.round(rng.normal(0.0, rms, (count, 2))), -32768, 32767).astype(np.int64)


def natural(buffer):
    values = buffer[model.digit_reverse(np.arange(N))]
    return values[:, 0] + 1j * values[:, 1]


def scaled_dft(v):
    return np.fft.fft(v[:, 0] + 1j * v[:, 1]) / N


def worst_error(v):
    error = natural(model.transform(v)) - scaled_dft(v)
    return max(np.abs(error.real).max(), np.abs(error.imag).max())


results = Results("transform model")

# Check the twiddle table
cos_table, sin_table = model.twiddle_tables()
results.check("table ends", (cos_table[0], sin_table[0], cos_table[256], sin_table[256]) == (32767, 0, 23170, 23170),
              f"C[0]={cos_table[0]} S[0]={sin_table[0]} C[256]={cos_table[256]} S[256]={sin_table[256]}")
exponents = np.arange(N)
real, imag = model.twiddle(exponents)
independent = np.array([reference_twiddle(e) for e in range(N)])
results.check("octant table against direct rounding", np.array_equal(np.stack((real, imag), 1), independent),
              "all 2,048 exponents")
exact = 32768.0 * np.exp(-2j * np.pi * exponents / N)
deviation = max(np.abs(real - exact.real).max(), np.abs(imag - exact.imag).max())
results.check("twiddle accuracy", deviation <= 1.0, f"largest deviation {deviation:.3f} LSB (the clipped 1 gives 1.0)")

# Compare with the scalar reference
cases = {"gaussian -12 dBFS": gaussian(N), "gaussian full scale": gaussian(N, 20000.0),
         "impulse at 777": np.zeros((N, 2), dtype=np.int64)}
cases["impulse at 777"][777] = (32767, -32768)
square = np.zeros((N, 2), dtype=np.int64)
phase = 2.0 * np.pi * 3 * np.arange(N) / N
square[:, 0] = np.where(np.cos(phase) >= 0, 32767, -32768)
square[:, 1] = np.where(np.sin(phase) >= 0, 32767, -32768)
cases["square wave, saturating"] = square
for name, v in cases.items():
    vectorized = model.transform(v)
    scalar = reference_transform(v)
    results.check(f"bit-exact against the scalar reference, {name}", np.array_equal(vectorized, scalar))
saturated = np.count_nonzero(np.abs(model.transform(square)) >= 32767)
results.check("square wave reaches saturation", saturated > 0, f"{saturated} parts at the limit")

# Compare with the floating-point transform
worst = 0.0
for trial in range(20):
    worst = max(worst, worst_error(gaussian(N)))
results.check("random inputs against fft/N", worst <= ERROR_BOUND,
              f"worst {worst:.3f} LSB per part, bound {ERROR_BOUND}")
worst = 0.0
for position in list(range(0, N, 37)) + [N - 1]:
    v = np.zeros((N, 2), dtype=np.int64)
    v[position] = rng.choice([-32768, 32767], 2)
    worst = max(worst, worst_error(v))
results.check("impulses against fft/N", worst <= ERROR_BOUND, f"worst {worst:.3f} LSB per part over 57 positions")
worst = 0.0
for frequency in (0, 1, 5, 512, 1023, 1024, 2047):
    tone = 32767.0 * np.exp(2j * np.pi * frequency * np.arange(N) / N)
    v = np.stack((np.round(tone.real), np.round(tone.imag)), 1).astype(np.int64)
    worst = max(worst, worst_error(v))
results.check("full-scale tones against fft/N", worst <= ERROR_BOUND, f"worst {worst:.3f} LSB per part")

# Check the digit reversal
positions = model.digit_reverse(np.arange(N))
results.check("digit reversal is a permutation", np.array_equal(np.sort(positions), np.arange(N)))
bits = [(k, [(k >> b) & 1 for b in range(11)]) for k in (1, 2, 4, 8, 1024, 1365, 2047)]
expected = {1: 512, 2: 1024, 4: 128, 8: 256, 1024: 1, 2047: 2047}
results.check("digit reversal of single bits", all(model.digit_reverse(k) == p for k, p in expected.items()),
              ", ".join(f"p({k})={model.digit_reverse(k)}" for k in expected))
misplaced = 0
for frequency in list(rng.choice(N, 64, replace=False)) + [0, 1, 1024, 2047]:
    tone = 16384.0 * np.exp(2j * np.pi * frequency * np.arange(N) / N)
    v = np.stack((np.round(tone.real), np.round(tone.imag)), 1).astype(np.int64)
    magnitude = np.abs(model.transform(v)).sum(axis=1)
    if int(np.argmax(magnitude)) != model.digit_reverse(int(frequency)):
        misplaced += 1
results.check("tone at k lands at p(k)", misplaced == 0, f"68 tones, {misplaced} misplaced")

# Check the edge inputs
reference = gaussian(3 * N)
start = N + 100
for edge in (16, 32, 64, 128):
    v_b, v_r = model.edge_inputs(reference, start, edge)
    difference = reference[start - edge:start] - reference[start + N - edge:start + N]
    total = v_b[N - edge:] + v_r[N - edge:]
    m = np.arange(edge)[:, None]
    tie = (difference * (2 * m + 1)) % (2 * edge) == edge
    clipped = (np.abs(v_b[N - edge:]) >= 32767) | (np.abs(v_r[N - edge:]) >= 32767)
    plain = ~tie & ~clipped
    exact = np.array_equal(total[plain], difference[plain])
    near = np.abs(total[tie & ~clipped] - difference[tie & ~clipped]).max(initial=0) <= 1
    outside = not v_b[:N - edge].any() and not v_r[:N - edge].any()
    results.check(f"B + R = d, G = {edge}", exact and near and outside,
                  f"exact off ties, {int(tie.sum())} ties within 1 LSB, {int(clipped.sum())} saturated parts skipped")

# Compare the edge spectra with the transform of d, at a level without saturation
quiet = gaussian(3 * N, 4096.0)
for edge in (16, 32, 64, 128):
    v_b, v_r = model.edge_inputs(quiet, start, edge)
    difference = quiet[start - edge:start] - quiet[start + N - edge:start + N]
    spectrum_sum = natural(model.transform(v_b)) + natural(model.transform(v_r))
    tail = np.zeros((N, 2), dtype=np.int64)
    tail[N - edge:] = difference
    error = spectrum_sum - scaled_dft(tail)
    worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
    results.check(f"F(B input) + F(R input) = F(d), G = {edge}", worst <= 2 * ERROR_BOUND,
                  f"worst {worst:.3f} LSB per part, bound {2 * ERROR_BOUND}")

# Saturate the edge inputs with full-scale opposite ends
extreme = np.zeros((3 * N, 2), dtype=np.int64)
extreme[:start] = 32767
extreme[start:] = -32768
v_b, v_r = model.edge_inputs(extreme, start, 128)
results.check("edge inputs saturate at 16 bits", v_b.max() == 32767 and v_r.max() == 32767 and v_b.min() >= 0,
              f"B tail {v_b[N - 1, 0]}, R head {v_r[N - 128, 0]}")

# Check that an edge length of 0 gives zero spectra
spectra = model.window_spectra(reference, start, 0)
results.check("G = 0 gives zero B and R", not spectra["B"].any() and not spectra["R"].any())
results.check("G = 0 gives S = U = A",
              np.array_equal(spectra["S"], spectra["A"]) and np.array_equal(spectra["U"], spectra["A"]))

# Check the sum and the regressor
for edge in (16, 64, 128):
    spectra = model.window_spectra(reference, start, edge)
    a_natural = natural(model.transform(reference[start:start + N]))
    same_a = np.array_equal(spectra["A"][:, 0] + 1j * spectra["A"][:, 1], a_natural)
    summed = np.array_equal(spectra["S"], np.clip(spectra["A"] + spectra["B"], -32768, 32767))
    regressor = np.array_equal(spectra["U"], spectra["S"] + spectra["R"])
    results.check(f"S = sat16(A + B), U = S + R, G = {edge}", same_a and summed and regressor)
a = np.array([[30000, -30000], [32767, 0], [-100, 5]])
b = np.array([[5000, -5000], [1, 0], [100, -5]])
results.check("sum saturates", np.array_equal(model.add_spectra(a, b), [[32767, -32768], [32767, 0], [0, 0]]))

# Check the spectra of a window against the floating-point transform
spectra = model.window_spectra(reference, start, 64)
float_a = scaled_dft(reference[start:start + N])
error = spectra["A"][:, 0] + 1j * spectra["A"][:, 1] - float_a
worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
results.check("A in natural order against fft/N", worst <= ERROR_BOUND, f"worst {worst:.3f} LSB per part")

results.finish()
