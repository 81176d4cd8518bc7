#!/usr/bin/env python3
# Canceller and updater arithmetic tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo_model as model
from test_support import Results

rng = np.random.default_rng(7)
results = Results("canceller and updater arithmetic")


def pairs(*values):
    return np.array(values, dtype=np.int64).reshape(-1, 2)


# Check the rounding helper
cases = [(5, 1, 2), (6, 2, 2), (-5, 1, -2), (-6, 2, -2), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (7, 2, 2), (-7, 2, -2)]
scalar = all(model.rne(z, q) == want for z, q, want in cases)
vector = all(model.rne(np.array([z]), q)[0] == want for z, q, want in cases)
results.check("rne ties to even", scalar and vector, ", ".join(f"rne({z},{q})={want}" for z, q, want in cases))
results.check("sat16 limits", model.sat16(40000) == 32767 and model.sat16(-40000) == -32768
              and np.array_equal(model.sat16(np.array([32768, -32769, 7])), [32767, -32768, 7]))

# Check the estimate
one = 16384
estimate = model.estimate(pairs(one, 0), pairs(1000, -2000))
results.check("estimate with C = 1", np.array_equal(estimate, pairs(1000, -2000)))
estimate = model.estimate(pairs(0, one), pairs(1000, -2000))
results.check("estimate with C = j", np.array_equal(estimate, pairs(2000, 1000)))
estimate = model.estimate(pairs(1, 0, 3, 0), pairs(8192, 0, 8192, 0))
results.check("estimate rounds ties to even", np.array_equal(estimate, pairs(0, 0, 2, 0)), "0.5 -> 0, 1.5 -> 2")
estimate = model.estimate(pairs(-32768, -32768), pairs(-32768, -32768))
results.check("estimate needs 19 bits", np.array_equal(estimate, pairs(0, 131072)),
              "(-2-2j)(-1-1j) gives 4j, 131,072 at 2^-15")

# Check the cancellation
cleaned = model.cancel(pairs(32767, -32768, 100, 100), pairs(-16384, 0, one, 0), pairs(200, 0, 30, 40))
results.check("cancel saturates", np.array_equal(cleaned, pairs(32767, -32768, 70, 60)))

# Check the update
for step in (0, 3, 15):
    half = 1 << (4 + step)
    updated = model.update(pairs(0, 0, 0, 0, 0, 0), pairs(1, 0, 3, 0, 1, 0), pairs(half, 0, half, 0, half + 1, 0), step)
    results.check(f"update rounds once at step {step}", np.array_equal(updated, pairs(0, 0, 2, 0, 1, 0)),
                  f"shift {5 + step}, ties to even")
updated = model.update(pairs(32767, -32768), pairs(32767, 0), pairs(32767, 0), 0)
results.check("update saturates", np.array_equal(updated, pairs(32767, -32768)))
updated = model.update(pairs(0, 0, 0, 0), pairs(0, 256, 256, 0), pairs(256, 0, 0, 256), 0)
results.check("update uses E conj(U)", np.array_equal(updated, pairs(0, 2048, 0, -2048)),
              "E = j, U = 1 gives +j; E = 1, U = j gives -j")

# Compare the vectorized forms with plain integers
count = 4096
C = rng.integers(-32768, 32768, (count, 2))
S = rng.integers(-32768, 32768, (count, 2))
Y = rng.integers(-32768, 32768, (count, 2))
U = rng.integers(-65536, 65536, (count, 2))
step = 3
E = model.cancel(Y, C, S)
C_new = model.update(C, E, U, step)
mismatches = 0
for n in range(count):
    ci, cq = int(C[n, 0]), int(C[n, 1])
    si, sq = int(S[n, 0]), int(S[n, 1])
    ei = model.sat16(int(Y[n, 0]) - model.rne(ci * si - cq * sq, 14))
    eq = model.sat16(int(Y[n, 1]) - model.rne(ci * sq + cq * si, 14))
    ui, uq = int(U[n, 0]), int(U[n, 1])
    new_i = model.sat16(ci + model.rne(ei * ui + eq * uq, 5 + step))
    new_q = model.sat16(cq + model.rne(eq * ui - ei * uq, 5 + step))
    if (ei, eq, new_i, new_q) != (E[n, 0], E[n, 1], C_new[n, 0], C_new[n, 1]):
        mismatches += 1
results.check("vectorized against plain integers", mismatches == 0,
              f"{count} random subcarriers, {mismatches} mismatches")

# Check the word packing
words = [(-1, 5, 0xFFFF0005), (-32768, 32767, 0x80007FFF), (0, -1, 0x0000FFFF)]
scalar = all(model.pack_word(i, q) == w and model.unpack_word(w) == (i, q) for i, q, w in words)
i_values = rng.integers(-32768, 32768, 100)
q_values = rng.integers(-32768, 32768, 100)
back_i, back_q = model.unpack_word(model.pack_word(i_values, q_values))
results.check("word packing", scalar and np.array_equal(back_i, i_values) and np.array_equal(back_q, q_values),
              "I in 31:16, Q in 15:0")

results.finish()
