# Bit-exact echo canceller model

import numpy as np

N = 2048
STEP_BASE = 11
EDGE_LENGTHS = (0, 16, 32, 64, 128)
RADIX4_SPANS = (2048, 512, 128, 32, 8)
BURST_SPAN = 4096
BURST_LIMIT = BURST_SPAN + 1


def rne(z, q):
    if isinstance(z, np.ndarray):
        z = z.astype(np.int64)
        floor = z >> q
        remainder = z - (floor << q)
        half = 1 << (q - 1)
        up = (remainder > half) | ((remainder == half) & ((floor & 1) == 1))
        return floor + up
    z = int(z)
    floor = z >> q
    remainder = z - (floor << q)
    half = 1 << (q - 1)
    return floor + int(remainder > half or (remainder == half and floor & 1 == 1))


def sat(z, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(z, np.ndarray):
        return np.clip(z, low, high).astype(np.int64)
    return max(low, min(high, int(z)))


def sat16(z):
    return sat(z, 16)


def _check_samples(v, name):
    v = np.asarray(v, dtype=np.int64)
    if v.ndim != 2 or v.shape[1] != 2:
        raise ValueError(f"{name} must have shape (n, 2), got {v.shape}")
    if v.size and (v.min() < -32768 or v.max() > 32767):
        raise ValueError(f"{name} holds values outside 16 bits")
    return v


# Twiddle table

def _build_tables():
    index = np.arange(257)
    angle = 2.0 * np.pi * index / N
    cos_exact = 32768.0 * np.cos(angle)
    sin_exact = 32768.0 * np.sin(angle)

    # Refuse a tie because half-up and half-even would then disagree
    for exact in (cos_exact, sin_exact):
        fraction = exact - np.floor(exact)
        if np.any(np.abs(fraction - 0.5) < 1e-6):
            raise ArithmeticError("twiddle magnitude falls on a rounding tie")

    cos_table = np.minimum(np.floor(cos_exact + 0.5), 32767).astype(np.int64)
    sin_table = np.minimum(np.floor(sin_exact + 0.5), 32767).astype(np.int64)
    return cos_table, sin_table


_COS_TABLE, _SIN_TABLE = _build_tables()


def twiddle_tables():
    return [int(c) for c in _COS_TABLE], [int(s) for s in _SIN_TABLE]


def twiddle(e):
    scalar = np.isscalar(e)
    e = np.asarray(e, dtype=np.int64)
    if np.any((e < 0) | (e >= N)):
        raise ValueError("twiddle exponent outside 0 .. N-1")
    octant = e >> 8
    index = e & 255
    mirror = 256 - index
    c_i, s_i = _COS_TABLE[index], _SIN_TABLE[index]
    c_m, s_m = _COS_TABLE[mirror], _SIN_TABLE[mirror]

    # Select cosine and sine by octant
    cos_value = np.choose(octant, [c_i, s_m, -s_i, -c_m, -c_i, -s_m, s_i, c_m])
    sin_value = np.choose(octant, [s_i, c_m, c_i, s_m, -s_i, -c_m, -c_i, -s_m])
    real, imag = cos_value, -sin_value
    if scalar:
        return int(real), int(imag)
    return real, imag


# Transform passes

def _radix4_pass(buffer, span):
    quarter = span // 4
    view = buffer.reshape(N // span, 4, quarter, 2)
    a0, a1, a2, a3 = view[:, 0], view[:, 1], view[:, 2], view[:, 3]

    # Form the exact sums
    t0 = a0 + a2
    t1 = a0 - a2
    t2 = a1 + a3
    t3 = a1 - a3
    minus_j_t3 = np.stack((t3[..., 1], -t3[..., 0]), axis=-1)
    y = (t0 + t2, t1 + minus_j_t3, t0 - t2, t1 - minus_j_t3)

    # Rotate and round the outputs
    output = np.empty_like(view)
    output[:, 0] = sat16(rne(y[0], 2))
    offset = np.arange(quarter, dtype=np.int64)
    for k in (1, 2, 3):
        w_real, w_imag = twiddle((k * offset * (N // span)) % N)
        y_real, y_imag = y[k][..., 0], y[k][..., 1]
        z_real = y_real * w_real - y_imag * w_imag
        z_imag = y_real * w_imag + y_imag * w_real
        output[:, k, :, 0] = sat16(rne(z_real, 17))
        output[:, k, :, 1] = sat16(rne(z_imag, 17))
    return output.reshape(N, 2)


def _radix2_pass(buffer):
    view = buffer.reshape(N // 2, 2, 2)
    output = np.empty_like(view)
    output[:, 0] = sat16(rne(view[:, 0] + view[:, 1], 1))
    output[:, 1] = sat16(rne(view[:, 0] - view[:, 1], 1))
    return output.reshape(N, 2)


def transform(v, kind="A", edge=64):
    if kind not in ("A", "B", "R"):
        raise ValueError(f"unknown transform kind {kind!r}")
    if edge not in EDGE_LENGTHS:
        raise ValueError(f"edge length {edge} not in {EDGE_LENGTHS}")
    buffer = _check_samples(v, "transform input").copy()
    if buffer.shape[0] != N:
        raise ValueError(f"transform input must hold {N} samples")
    for span in RADIX4_SPANS:
        buffer = _radix4_pass(buffer, span)
    return _radix2_pass(buffer)


def digit_reverse(k):
    k = np.asarray(k, dtype=np.int64)
    p = (((k >> 0) & 3) << 9) | (((k >> 2) & 3) << 7) | (((k >> 4) & 3) << 5) \
        | (((k >> 6) & 3) << 3) | (((k >> 8) & 3) << 1) | ((k >> 10) & 1)
    return int(p) if p.ndim == 0 else p


# Window spectra

def edge_inputs(x, s, G):
    if G not in EDGE_LENGTHS:
        raise ValueError(f"edge length {G} not in {EDGE_LENGTHS}")
    v_b = np.zeros((N, 2), dtype=np.int64)
    v_r = np.zeros((N, 2), dtype=np.int64)
    if G == 0:
        return v_b, v_r
    x = np.asarray(x)
    if s - G < 0 or s + N > len(x):
        raise ValueError(f"window at {s} with edge {G} needs samples outside the reference")
    m = np.arange(G, dtype=np.int64)
    low = _check_samples(x[s - G:s], "reference")
    high = _check_samples(x[s + N - G:s + N], "reference")
    difference = low - high
    shift = G.bit_length()
    v_b[N - G:] = sat16(rne(difference * (2 * m + 1)[:, None], shift))
    v_r[N - G:] = sat16(rne(difference * (2 * G - 2 * m - 1)[:, None], shift))
    return v_b, v_r


def add_spectra(a, b):
    return sat16(np.asarray(a, dtype=np.int64) + np.asarray(b, dtype=np.int64))


_NATURAL_POSITION = digit_reverse(np.arange(N))


def window_spectra(x, s, G):
    x = np.asarray(x)
    if s < 0 or s + N > len(x):
        raise ValueError(f"window at {s} lies outside the reference")
    a = transform(x[s:s + N], "A", G)
    v_b, v_r = edge_inputs(x, s, G)
    b = transform(v_b, "B", G)
    summed = add_spectra(a, b)
    r = transform(v_r, "R", G)

    # Reorder into natural frequency order
    order = _NATURAL_POSITION
    spectra = dict(A=a[order], B=b[order], R=r[order], S=summed[order])
    spectra["U"] = spectra["S"] + spectra["R"]
    return spectra


# Canceller and updater

def estimate(C, S):
    C = np.asarray(C, dtype=np.int64)
    S = np.asarray(S, dtype=np.int64)
    real = rne(C[:, 0] * S[:, 0] - C[:, 1] * S[:, 1], 14)
    imag = rne(C[:, 0] * S[:, 1] + C[:, 1] * S[:, 0], 14)
    return np.stack((real, imag), axis=-1)


def cancel(Y, C, S):
    return sat16(np.asarray(Y, dtype=np.int64) - estimate(C, S))


def update(C, E, U, step):
    if not 0 <= step <= 15:
        raise ValueError(f"step {step} outside 0 .. 15")
    C = np.asarray(C, dtype=np.int64)
    E = np.asarray(E, dtype=np.int64)
    U = np.asarray(U, dtype=np.int64)
    product_real = E[:, 0] * U[:, 0] + E[:, 1] * U[:, 1]
    product_imag = E[:, 1] * U[:, 0] - E[:, 0] * U[:, 1]
    product = np.stack((product_real, product_imag), axis=-1)
    return sat16(C + rne(product, 5 + step))


# Word packing

def pack_word(i, q):
    if isinstance(i, np.ndarray) or isinstance(q, np.ndarray):
        return ((np.asarray(i, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(q, dtype=np.int64) & 0xFFFF)
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_word(w):
    if isinstance(w, np.ndarray):
        w = w.astype(np.int64)
        i = (w >> 16) & 0xFFFF
        q = w & 0xFFFF
        return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)
    w = int(w)
    i = (w >> 16) & 0xFFFF
    q = w & 0xFFFF
    return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)


# Bursts of received subcarriers

class Burst:
    def __init__(self, tag, start):
        self.tag = tag
        self.start = start
        self.last = start
        self.end = None
        self.ended_by = None
        self.members = []


class Run:
    def __init__(self, tag, start):
        self.tag = tag
        self.start = start
        self.count = 0
        self.long = False


def split_bursts(subcarriers, resets=()):
    # subcarriers holds (edge, tag) of every accepted subcarrier in time order, resets the first low edge of
    # each core reset. A burst ends with its 2,048th subcarrier, at a tag change, at a core reset, or at the
    # limit, BURST_LIMIT edges after its first subcarrier, and each end by the limit is a length error. A run
    # of one tag ends only at a tag change or a core reset. It is a length error of its own when it spans
    # more than BURST_SPAN edges while no limit has fallen inside it, and it is what the timing condition
    # judges, so that a late subcarrier does not count as a new start.
    resets = sorted(resets)
    bursts = []
    runs = []
    errors = []
    burst = None
    run = None
    previous = None

    def finish(end, cause):
        nonlocal burst
        burst.end = end
        burst.ended_by = cause
        burst = None

    for position, (time, tag) in enumerate(subcarriers):
        if previous is not None and time <= previous:
            raise ValueError(f"subcarrier {position} is not later than the one before")
        reset = next((r for r in resets if (previous is None or r > previous) and r <= time), None)

        # End by a reset or by the limit, a reset or a tag change in the cycle of the limit winning
        if burst is not None:
            limit = burst.start + BURST_LIMIT
            if reset is not None and reset <= limit:
                finish(reset, "reset")
            elif limit < time or (limit == time and tag == burst.tag):
                finish(limit, "limit")
                errors.append(limit)
                if run is not None:
                    run.long = True
        if reset is not None:
            run = None

        # End by a tag change
        if burst is not None and burst.tag != tag:
            finish(time, "tag")
        if run is not None and run.tag != tag:
            run = None

        # Start or extend the burst and the run
        if burst is None:
            burst = Burst(tag, time)
            bursts.append(burst)
        if run is None:
            run = Run(tag, time)
            runs.append(run)
        elif not run.long and time > run.start + BURST_SPAN:
            run.long = True
            errors.append(time)
        burst.members.append(position)
        burst.last = time
        run.count += 1
        previous = time
        if len(burst.members) == N:
            finish(time, "count")

    # Close the last burst
    if burst is not None:
        limit = burst.start + BURST_LIMIT
        reset = next((r for r in resets if r > previous), None)
        if reset is not None and reset <= limit:
            finish(reset, "reset")
        else:
            finish(limit, "limit")
            errors.append(limit)
    return bursts, runs, errors
