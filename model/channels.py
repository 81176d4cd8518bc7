# Echo channel float model

import numpy as np

N = 2048
CYCLIC_PREFIX = 256
UPSTREAM_PERIOD = N + 96
LEVEL = 10.0 ** (-12.0 / 20.0)
QAM_LEVELS = 64
SHORT_DELAY = 40
SHORT_GAIN = 0.5
TAIL_LENGTH = 300
TAIL_LEVEL_DB = -20.0
TAIL_DECAY_DB = 30.0
CHANNELS = ("short", "dispersive")


def echo_response(name, seed=11):
    taps = np.zeros(SHORT_DELAY + TAIL_LENGTH + 1, dtype=complex)
    taps[SHORT_DELAY] = SHORT_GAIN
    if name == "short":
        return taps
    if name != "dispersive":
        raise ValueError(f"unknown channel {name!r}")

    # Draw a tail whose power falls 30 dB over its length, 20 dB below the short path
    rng = np.random.default_rng(seed)
    lag = np.arange(1, TAIL_LENGTH + 1)
    envelope = 10.0 ** (-TAIL_DECAY_DB * lag / TAIL_LENGTH / 20.0)
    tail = envelope * (rng.normal(size=TAIL_LENGTH) + 1j * rng.normal(size=TAIL_LENGTH))
    target = SHORT_GAIN ** 2 * 10.0 ** (TAIL_LEVEL_DB / 10.0)
    taps[SHORT_DELAY + 1:] = tail * np.sqrt(target / np.sum(np.abs(tail) ** 2))
    return taps


def downstream_reference(symbols, rng):
    levels = 2 * np.arange(QAM_LEVELS) - (QAM_LEVELS - 1)
    points = rng.choice(levels, (symbols, N)) + 1j * rng.choice(levels, (symbols, N))
    body = np.fft.ifft(points, axis=1) * np.sqrt(N) / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)

    # Scale each part to -12 dBFS and prepend the cyclic prefix
    body *= LEVEL * np.sqrt(2.0)
    framed = np.concatenate((body[:, N - CYCLIC_PREFIX:], body), axis=1)
    return framed.ravel()


def echo(reference, taps):
    length = len(reference) + len(taps) - 1
    size = 1 << (length - 1).bit_length()
    spectrum = np.fft.fft(reference, size) * np.fft.fft(taps, size)
    return np.fft.ifft(spectrum)[:len(reference)]


def window_starts(count, first=None):
    first = CYCLIC_PREFIX + N if first is None else first
    return first + UPSTREAM_PERIOD * np.arange(count)


def window_samples(signal, starts, begin=0, length=N):
    return signal[starts[:, None] + begin + np.arange(length)[None, :]]


def float_spectra(reference, starts, edge):
    a = np.fft.fft(window_samples(reference, starts), axis=1) / N
    if edge == 0:
        zero = np.zeros_like(a)
        return dict(A=a, B=zero, R=zero, S=a, U=a)

    # Form the tapered edge inputs at the window end
    m = np.arange(edge)
    taper = (2 * m + 1) / (2.0 * edge)
    difference = window_samples(reference, starts, -edge, edge) - window_samples(reference, starts, N - edge, edge)
    v_b = np.zeros_like(a)
    v_r = np.zeros_like(a)
    v_b[:, N - edge:] = taper * difference
    v_r[:, N - edge:] = (1.0 - taper) * difference
    b = np.fft.fft(v_b, axis=1) / N
    r = np.fft.fft(v_r, axis=1) / N
    return dict(A=a, B=b, R=r, S=a + b, U=a + b + r)


def received_spectra(echo_signal, starts):
    return np.fft.fft(window_samples(echo_signal, starts), axis=1) / N


def converged_coefficients(spectra, received):
    # Solve for the point where the update E conj(S + R) averages to zero
    return np.sum(received * np.conj(spectra["U"]), axis=0) / np.sum(spectra["S"] * np.conj(spectra["U"]), axis=0)


def residual_db(coefficients, spectra, received):
    residual = received - coefficients * spectra["S"]
    return 10.0 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(received) ** 2))


def cancellation_table(edges, train_windows, test_windows, seed=3):
    rng = np.random.default_rng(seed)
    count = train_windows + test_windows
    symbols = (window_starts(count)[-1] + 2 * N) // (N + CYCLIC_PREFIX) + 2
    reference = downstream_reference(symbols, rng)
    starts = window_starts(count)
    train, test = starts[:train_windows], starts[train_windows:]

    table = {}
    for channel in CHANNELS:
        echo_signal = echo(reference, echo_response(channel))
        received_train = received_spectra(echo_signal, train)
        received_test = received_spectra(echo_signal, test)
        for edge in edges:
            coefficients = converged_coefficients(float_spectra(reference, train, edge), received_train)
            table[channel, edge] = residual_db(coefficients, float_spectra(reference, test, edge), received_test)
    return table


def choose_default(table, edges):
    best_short = min(table["short", edge] for edge in edges)
    allowed = [edge for edge in edges if table["short", edge] <= best_short + 1.0]
    return min(allowed, key=lambda edge: table["dispersive", edge])
