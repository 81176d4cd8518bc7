#!/usr/bin/env python3
# Burst limit tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo_model as model
from test_support import Results

N = model.N
LIMIT = model.BURST_LIMIT
results = Results("burst ends and length errors")


def burst(tag, start, count, spacing=1):
    return [(start + spacing * k, tag) for k in range(count)]


def summary(bursts):
    return [(b.tag, b.start, b.end, b.ended_by, len(b.members)) for b in bursts]


def check(name, subcarriers, want_bursts, want_errors, resets=()):
    bursts, _, errors = model.split_bursts(subcarriers, resets)
    got = summary(bursts)
    results.check(name, got == want_bursts and errors == want_errors,
                  f"bursts {got}, errors {errors}" if got != want_bursts or errors != want_errors else
                  f"{len(got)} bursts, errors at {errors}")


# Bursts that keep the stream's rules
check("full burst at spacing 2 ends by its count", burst(1, 0, N, 2), [(1, 0, 4094, "count", N)], [])
check("tag change ends a short burst", burst(1, 0, 100) + burst(2, 500, N),
      [(1, 0, 500, "tag", 100), (2, 500, 500 + N - 1, "count", N)], [])
check("last subcarrier at 4,096 cycles belongs to the burst", burst(1, 0, N - 1, 2) + [(4096, 1)],
      [(1, 0, 4096, "count", N)], [])

# Stalled bursts end by the limit
for count in (1, 1000, 2047):
    check(f"burst stopped after {count} subcarriers ends by the limit", burst(5, 100, count),
          [(5, 100, 100 + LIMIT, "limit", count)], [100 + LIMIT])
check("stall before the next window", burst(5, 0, 1000) + burst(6, 21440, N),
      [(5, 0, LIMIT, "limit", 1000), (6, 21440, 21440 + N - 1, "count", N)], [LIMIT])

# Late subcarriers start a burst with its own limit
check("late subcarrier in the cycle of the limit", burst(7, 0, 1000) + [(4096, 7)] + burst(7, LIMIT, 41),
      [(7, 0, LIMIT, "limit", 1001), (7, LIMIT, 2 * LIMIT, "limit", 41)], [LIMIT, 2 * LIMIT])
check("burst at spacing 3 splits at the limit", burst(8, 0, N, 3),
      [(8, 0, LIMIT, "limit", 1366), (8, 4098, 4098 + LIMIT, "limit", 682)], [LIMIT, 4098 + LIMIT])
check("late burst ended by a tag change", burst(9, 0, 2) + burst(9, 5000, 3) + burst(10, 5010, N),
      [(9, 0, LIMIT, "limit", 2), (9, 5000, 5010, "tag", 3), (10, 5010, 5010 + N - 1, "count", N)], [LIMIT])

# A tag change or a core reset in the cycle of the limit
check("tag change in the cycle of the limit is an end by tag", burst(11, 0, 1000) + burst(12, LIMIT, N),
      [(11, 0, LIMIT, "tag", 1000), (12, LIMIT, LIMIT + N - 1, "count", N)], [])
check("core reset in the cycle of the limit wins", burst(13, 0, 1000) + burst(13, LIMIT + 20, 10),
      [(13, 0, LIMIT, "reset", 1000), (13, LIMIT + 20, 2 * LIMIT + 20, "limit", 10)], [2 * LIMIT + 20],
      resets=[LIMIT])
check("core reset one cycle after the limit", burst(13, 0, 1000), [(13, 0, LIMIT, "limit", 1000)], [LIMIT],
      resets=[LIMIT + 1])
check("core reset before the limit", burst(13, 0, 1000), [(13, 0, 2000, "reset", 1000)], [], resets=[2000])

# The run of one tag is not counted again once the limit has ended a burst of it, but a new run is
check("run counted once across its late bursts", burst(14, 0, 1) + burst(14, 5000, 2047, 2),
      [(14, 0, LIMIT, "limit", 1), (14, 5000, 5000 + LIMIT, "limit", 2047)], [LIMIT, 5000 + LIMIT])
late = burst(15, 0, 1) + burst(15, LIMIT, N) + [(6145, 15), (10241, 15)] + burst(16, 10300, N)
check("late subcarriers after 2,048 of a marked run are not counted", late,
      [(15, 0, LIMIT, "limit", 1), (15, LIMIT, LIMIT + N - 1, "count", N), (15, 6145, 6145 + LIMIT, "limit", 2),
       (16, 10300, 10300 + N - 1, "count", N)], [LIMIT, 6145 + LIMIT])
_, runs, _ = model.split_bursts(late)
results.check("runs end only at a tag change", [(r.tag, r.start) for r in runs] == [(15, 0), (16, 10300)],
              f"{[(r.tag, r.start) for r in runs]}")

# A run continues past 2,048 subcarriers, so its age keeps growing
check("subcarrier 4,200 cycles into an unmarked run of 2,051", burst(7, 0, N) + [(3000, 7), (4200, 7), (4300, 7)],
      [(7, 0, N - 1, "count", N), (7, 3000, 3000 + LIMIT, "limit", 3)], [4200, 3000 + LIMIT])
marked = burst(95, 0, 184) + burst(95, 12000, N) + burst(95, 27260, 900, 2) + burst(96, 29060, N)
check("marked run continued by two bursts counts only its limit", marked,
      [(95, 0, LIMIT, "limit", 184), (95, 12000, 12000 + N - 1, "count", N), (95, 27260, 29060, "tag", 900),
       (96, 29060, 29060 + N - 1, "count", N)], [LIMIT])
_, runs, _ = model.split_bursts(marked)
results.check("a run of one tag spans its bursts", [(r.tag, r.start) for r in runs] == [(95, 0), (96, 29060)],
              f"{[(r.tag, r.start) for r in runs]}")

results.finish()
