#!/usr/bin/env python3
# Canceller unit test vectors

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import echo_model as model  # noqa: E402

N = 2048
READY_CYCLES = 64
LIMIT = model.BURST_LIMIT

# How a burst end shows on burst_expires
BY_TAG = 0
BY_LIMIT = 1
EITHER = 2
UNSEEN_OR_LIMIT = 3


def at_or_before(a, b):
    return (b - a) % 256 < 128


class Scenario:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.commands = []
        self.ops = []
        self.expected = []
        self.events = []
        self.windows = []
        self.coefficients = np.zeros((N, 2), dtype=np.int64)
        self.alternatives = {}
        self.owner = None
        self.burst = None
        self.busy = False
        self.pending_ops = []
        self.step = 3
        self.freeze = 1
        self.prepare_flag = None
        self.op_flag = None
        self.cases = dict.fromkeys(("estimate ties", "saturated errors", "update ties", "saturated coefficients"), 0)

    # Random data
    def random_words(self, count, limit=32768):
        return self.random.integers(-limit, limit, size=(count, 2), dtype=np.int64)

    def add_window(self, limit=32768):
        spectrum = self.random_words(N, limit)
        residual = self.random_words(N, limit)
        self.windows.append((spectrum, residual))
        return len(self.windows) - 1

    # One command line, one core cycle
    def cycle(self, rx=None, rst_n=1, sync=False, timeout=False):
        command = dict(rst_n=rst_n, rx_valid=0, rx_tag=0, rx_data=0, prepare=0, window=0, tag=0,
                       step=self.step, freeze=self.freeze, op=0, op_index=0, sync=int(sync), timeout=int(timeout))
        if timeout:
            self.time_out()
        if rst_n:
            self.expire(rx)
        if self.op_flag is not None:
            command["op"] = 1
            command["op_index"] = self.op_flag
            self.op_flag = None
        if self.prepare_flag is not None:
            command["prepare"] = 1
            command["window"], command["tag"] = self.prepare_flag
            self.prepare_flag = None
        if rx is not None:
            tag, data = rx
            command["rx_valid"] = 1
            command["rx_tag"] = tag
            command["rx_data"] = data
            if rst_n:
                self.receive(tag, data)
        if not rst_n:
            self.reset()
        self.commands.append(command)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def sync(self):
        # A sync waits for the accesses, so the age of a burst across it is unknown
        if self.burst is not None:
            self.burst["synced"] = True
        self.cycle(sync=True)
        self.idle(4)

    def expire(self, rx):
        burst = self.burst
        if burst is None or burst["synced"]:
            return
        age = len(self.commands) - burst["line"]
        if age >= LIMIT and (rx is None or rx[0] == burst["tag"]):
            self.end_burst(BY_LIMIT)

    # Window owner
    def prepare(self, window, tag):
        self.owner = dict(window=window, tag=tag, line=len(self.commands), used=False)
        self.busy = True
        self.prepare_flag = (window, tag)

    def time_out(self):
        self.owner = None
        self.busy = False
        for op in self.pending_ops:
            self.apply_op(op)
        self.pending_ops = []

    def release(self, tag):
        if self.owner is not None and at_or_before(self.owner["tag"], tag):
            self.owner = None
            self.busy = False
            for op in self.pending_ops:
                self.apply_op(op)
            self.pending_ops = []

    # Coefficient accesses
    def add_op(self, write, index, value=0, drop=False, abandon=False):
        op = dict(write=write, index=index, value=value, drop=drop, abandon=abandon,
                  expected=0, alternative=0, either=False, check=False)
        self.ops.append(op)
        number = len(self.ops) - 1
        self.op_flag = number
        if abandon:
            return number
        if self.busy:
            self.pending_ops.append(op)
        else:
            self.apply_op(op)
        return number

    def apply_op(self, op):
        index = op["index"]
        if op["write"]:
            self.coefficients[index] = model.unpack_word(op["value"])
            self.alternatives.pop(index, None)
        else:
            op["check"] = True
            op["expected"] = model.pack_word(*self.coefficients[index])
            if index in self.alternatives:
                op["either"] = True
                op["alternative"] = model.pack_word(*self.alternatives[index])

    # Received subcarriers
    def receive(self, tag, data):
        burst = self.burst
        if burst is not None and burst["synced"] and tag == burst["tag"]:
            raise ValueError(f"subcarrier of tag {tag:02x} after a sync may or may not start a burst")
        starts = burst is None or tag != burst["tag"]
        if starts:
            if burst is not None:
                self.end_burst(EITHER if burst["synced"] else BY_TAG)
            owner = self.owner
            cancelled = (owner is not None and not owner["used"] and owner["tag"] == tag
                         and len(self.commands) - owner["line"] >= READY_CYCLES)
            if cancelled:
                owner["used"] = True
            self.burst = burst = dict(tag=tag, count=0, cancelled=cancelled,
                                      updating=cancelled and not self.freeze, step=self.step,
                                      window=owner["window"] if cancelled else None, received=[],
                                      event=len(self.events), line=len(self.commands), synced=False)
            self.events.append([1, int(cancelled), tag, 0, 0, BY_TAG])
        k = burst["count"]
        y = np.array([model.unpack_word(data)], dtype=np.int64)
        if burst["cancelled"]:
            spectrum, _ = self.windows[burst["window"]]
            error = model.cancel(y, self.coefficients[k:k + 1], spectrum[k:k + 1])[0]
            self.count_cases(self.coefficients[k], spectrum[k], y[0])
            self.expected.append((tag, model.pack_word(*error)))
            burst["received"].append((k, error))
        else:
            self.expected.append((tag, data))
        burst["count"] = k + 1
        if burst["count"] == N:
            self.end_burst(BY_TAG)

    def count_cases(self, coefficient, spectrum, received):
        c_i, c_q = (int(v) for v in coefficient)
        s_i, s_q = (int(v) for v in spectrum)
        for exact in (c_i * s_i - c_q * s_q, c_i * s_q + c_q * s_i):
            if exact % (1 << 14) == 1 << 13:
                self.cases["estimate ties"] += 1
        estimate = model.estimate(coefficient[None, :], spectrum[None, :])[0]
        for part in range(2):
            if not -32768 <= int(received[part]) - int(estimate[part]) <= 32767:
                self.cases["saturated errors"] += 1

    def burst_updates(self, burst):
        spectrum, residual = self.windows[burst["window"]]
        indices = np.array([k for k, _ in burst["received"]], dtype=np.int64)
        errors = np.array([e for _, e in burst["received"]], dtype=np.int64)
        regressor = spectrum[indices] + residual[indices]
        updated = model.update(self.coefficients[indices], errors, regressor, burst["step"])
        shift = 5 + burst["step"]
        product = np.stack((errors[:, 0] * regressor[:, 0] + errors[:, 1] * regressor[:, 1],
                            errors[:, 1] * regressor[:, 0] - errors[:, 0] * regressor[:, 1]), axis=-1)
        self.cases["update ties"] += int(np.sum(product % (1 << shift) == 1 << (shift - 1)))
        unsaturated = self.coefficients[indices] + model.rne(product, shift)
        self.cases["saturated coefficients"] += int(np.sum((unsaturated < -32768) | (unsaturated > 32767)))
        return indices, updated

    def end_burst(self, how):
        burst = self.burst
        if burst["synced"] and burst["updating"]:
            raise ValueError(f"updating burst of tag {burst['tag']:02x} is open across a sync")
        self.events.append([0, int(burst["cancelled"]), burst["tag"], 0, 0, how])
        if burst["updating"] and burst["received"]:
            indices, updated = self.burst_updates(burst)
            self.coefficients[indices] = updated
            rows = (len(burst["received"]) + 3) // 4
            self.events[burst["event"]][3:5] = [rows, rows]
        self.burst = None
        self.release(burst["tag"])

    def reset(self):
        burst = self.burst

        # A burst left open across a sync may have reached its limit before the reset
        if burst is not None and burst["synced"]:
            if burst["cancelled"]:
                raise ValueError(f"cancelled burst of tag {burst['tag']:02x} is open across a sync")
            self.events.append([0, 0, burst["tag"], 0, 0, UNSEEN_OR_LIMIT])
        if burst is not None and burst["updating"] and burst["received"]:
            indices, updated = self.burst_updates(burst)
            for index, value in zip(indices, updated):
                self.alternatives[int(index)] = value.copy()
            self.events[burst["event"]][3:5] = [0, len(burst["received"]) // 4]
        self.burst = None
        self.owner = None
        self.busy = False
        self.pending_ops = []

    # Bursts
    def send_burst(self, tag, count, gap_probability=0.0, long_gaps=0, limit=32768, last_gap=0):
        data = model.pack_word(*self.random_words(count, limit).T)
        long_at = set(self.random.choice(count, size=long_gaps, replace=False).tolist()) if long_gaps else set()
        for k in range(count):
            while self.random.random() < gap_probability:
                self.cycle()
            if k in long_at:
                self.idle(int(self.random.integers(20, 80)))
            if k == count - 1:
                self.idle(last_gap)
            self.cycle(rx=(tag, int(data[k])))

    def write_all(self, values):
        for index in range(N):
            self.add_op(True, index, model.pack_word(*values[index]))
            self.cycle()

    def read_back(self, indices):
        for index in indices:
            self.add_op(False, int(index))
            self.cycle()

    # Files
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by tests/unit/gen_canceller_vectors.py\n"
        with open(os.path.join(folder, "commands.hex"), "w") as stream:
            stream.write(header)
            for c in self.commands:
                word = (c["rst_n"] | c["rx_valid"] << 1 | c["rx_tag"] << 2 | c["rx_data"] << 10
                        | c["prepare"] << 42 | c["window"] << 43 | c["tag"] << 47 | c["step"] << 55
                        | c["freeze"] << 59 | c["op"] << 60 | c["op_index"] << 61 | c["sync"] << 77
                        | c["timeout"] << 78)
                stream.write(f"{word:020x}\n")
        with open(os.path.join(folder, "operations.hex"), "w") as stream:
            stream.write(header)
            for op in self.ops:
                word = (int(op["write"]) | int(op["drop"]) << 1 | int(op["abandon"]) << 2
                        | int(op["either"]) << 3 | int(op["check"]) << 4 | op["index"] << 5
                        | op["value"] << 16 | op["expected"] << 48 | op["alternative"] << 80)
                stream.write(f"{word:032x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as stream:
            stream.write(header)
            for tag, data in self.expected:
                stream.write(f"{tag << 32 | int(data):010x}\n")
        with open(os.path.join(folder, "events.hex"), "w") as stream:
            stream.write(header)
            for kind, cancelled, tag, least, most, how in self.events:
                stream.write(f"{how << 34 | most << 22 | least << 10 | kind << 9 | cancelled << 8 | tag:09x}\n")
        with open(os.path.join(folder, "spectra.hex"), "w") as stream:
            stream.write(header)
            for spectrum, residual in self.windows:
                words_s = model.pack_word(*spectrum.T)
                words_r = model.pack_word(*residual.T)
                for s, r in zip(words_s, words_r):
                    stream.write(f"{int(s) << 32 | int(r):016x}\n")
        with open(os.path.join(folder, "sizes.txt"), "w") as stream:
            stream.write(f"{len(self.commands)} {len(self.ops)} {len(self.expected)} "
                         f"{len(self.events)} {len(self.windows)}\n")


def build(scenario):
    s = scenario

    # Preload the coefficients
    print("preload of 2,048 coefficients")
    for _ in range(8):
        s.cycle(rst_n=0)
    values = s.random_words(N)
    values[:8] = [[-32768, -32768], [32767, 32767], [-32768, 32767], [32767, -32768],
                  [0, 0], [1, -1], [-1, 1], [16384, -16384]]
    # Multiples of 2^13 give estimates that fall on rounding ties
    values[8:64] = s.random.choice([-3, -1, 1, 3], size=(56, 2)) * 8192
    s.sync()
    s.freeze = 0
    s.write_all(values)
    s.sync()

    # Matched burst, back to back with the same tag and a short one
    print("matched burst, then back-to-back bursts")
    window = s.add_window()
    s.step = 3
    s.prepare(window, 0x10)
    s.idle(80)
    s.send_burst(0x10, N)
    s.send_burst(0x10, 100)
    s.send_burst(0x11, 50)
    s.idle(40)
    s.sync()
    s.read_back(s.random.choice(N, size=48, replace=False))
    s.sync()

    # Gaps, step 0 and control port accesses during the burst
    print("burst with gaps and waiting coefficient accesses")
    window = s.add_window(limit=4096)
    s.step = 0
    s.prepare(window, 0x20)
    s.idle(100)
    s.add_op(False, 2047)
    s.cycle()
    s.add_op(True, 1000, 0x12345678)
    s.cycle()
    s.send_burst(0x20, N, gap_probability=0.3, long_gaps=4, last_gap=12)
    s.idle(60)
    s.sync()
    s.read_back([5, 1000, 999, 1001, 2046, 2047])
    s.sync()

    # Pass-through burst, matched burst cut early, then another pass-through
    print("early end by a tag change")
    window = s.add_window()
    s.step = 5
    s.prepare(window, 0x30)
    s.idle(90)
    s.send_burst(0x2F, 300, gap_probability=0.1)
    s.send_burst(0x30, 600, gap_probability=0.05)
    s.add_op(False, 1000)
    s.cycle()
    s.add_op(True, 1003, 0x0A0B0C0D)
    s.cycle()
    s.send_burst(0x30, 401, gap_probability=0.05)
    s.idle(12)
    s.step = 9
    s.send_burst(0x31, 300)
    s.idle(40)
    s.sync()
    s.read_back(range(996, 1006))
    s.sync()

    # Frozen burst
    print("frozen burst")
    window = s.add_window()
    s.freeze = 1
    s.prepare(window, 0x40)
    s.idle(70)
    s.send_burst(0x40, N, gap_probability=0.02)
    s.freeze = 0
    s.idle(40)
    s.sync()

    # Burst before the queue is ready
    print("burst too early for its window")
    window = s.add_window()
    s.prepare(window, 0x50)
    s.idle(2)
    s.send_burst(0x50, N)
    s.idle(40)
    s.sync()

    # Access in the cycle of the prepare, step change mid-burst
    print("access with the prepare, step captured at the burst start")
    window = s.add_window()
    s.step = 15
    s.add_op(True, 0, 0x7FFF8000)
    s.prepare(window, 0x60)
    s.cycle()
    s.add_op(True, 4, 0x40004000)
    s.cycle()
    s.idle(80)
    s.send_burst(0x60, 100)
    s.step = 0
    s.send_burst(0x60, N - 100)
    s.idle(40)
    s.sync()
    s.read_back([0, 1, 4, 5, 100, 2047])
    s.sync()

    # Core reset mid-burst
    print("core reset during a matched burst")
    window = s.add_window()
    s.step = 2
    s.prepare(window, 0x70)
    s.idle(80)
    s.send_burst(0x70, 701, gap_probability=0.1)
    for _ in range(3):
        s.cycle(rx=(0x70, 0x11112222), rst_n=0)
    s.cycle(rst_n=0)
    s.add_op(False, 3)
    s.cycle(rx=(0x71, 0x01020304))
    s.send_burst(0x71, 20)
    s.idle(20)
    s.sync()
    s.read_back(range(0, 712))
    s.sync()
    s.write_all(s.random_words(N))
    s.sync()

    # Accesses cut by a core reset, one whose SRAM write meets the first edge
    # of the reset, which is made and acknowledged, and one that completes
    # just before it
    print("coefficient accesses against a core reset")
    for offset, abandoned in ((2, True), (3, False), (4, False)):
        s.add_op(True, 77, 0x0BAD0000 + offset, abandon=abandoned)
        s.idle(offset)
        for _ in range(3):
            s.cycle(rst_n=0)
        s.idle(10)
        s.sync()
        s.read_back([77])
        s.sync()

    # Access cut by a one-cycle core reset
    print("coefficient access against a one-cycle core reset")
    s.add_op(True, 79, 0x0BAD0079, abandon=True)
    s.cycle()
    s.cycle(rst_n=0)
    s.idle(10)
    s.sync()
    s.read_back([79])
    s.sync()

    # Request withdrawn as by a control reset
    print("coefficient write across a withdrawn request")
    s.add_op(True, 78, 0x00C0FFEE, drop=True)
    s.idle(12)
    s.sync()
    s.read_back([78])
    s.sync()

    # Early end on a row boundary
    print("early end on a row boundary")
    window = s.add_window(limit=512)
    s.step = 7
    s.prepare(window, 0x80)
    s.idle(70)
    s.send_burst(0x80, 1024, limit=2048)
    s.step = 12
    s.send_burst(0x81, 8)
    s.idle(30)
    s.sync()
    s.read_back([1022, 1023, 1024, 1025])
    s.sync()

    # Single-subcarrier bursts, with a matched one in between
    print("single-subcarrier bursts")
    window = s.add_window()
    s.step = 4
    s.prepare(window, 0x93)
    s.idle(70)
    for tag in (0x90, 0x91, 0x92, 0x93, 0x94, 0x95):
        s.cycle(rx=(tag, int(s.random.integers(0, 1 << 32))))
    s.idle(30)
    s.sync()
    s.read_back([0, 1, 2, 3])
    s.sync()

    # Time-out of a window in the cycle in which its burst starts
    print("time-out of a window as its burst starts")
    window = s.add_window()
    s.prepare(window, 0xB0)
    s.idle(70)
    s.cycle(rx=(0xB0, 0x12345678), timeout=True)
    s.send_burst(0xB0, 30)
    s.idle(30)
    s.sync()

    # Window released by a later tag
    print("window released by a later burst")
    window = s.add_window()
    s.prepare(window, 0xA0)
    s.idle(70)
    s.send_burst(0xA2, 200)
    s.idle(30)
    s.send_burst(0xA0, 200)
    s.idle(30)
    s.sync()

    # Stalled burst ended by the limit, with a subcarrier at 4,096 cycles and a late one at 4,097
    print("bursts ended by the limit")
    window = s.add_window(limit=2048)
    s.step = 4
    s.prepare(window, 0xC0)
    s.idle(70)
    s.send_burst(0xC0, 999, gap_probability=0.05)
    start = s.burst["line"]
    s.add_op(True, 999, 0x01230456)
    s.cycle()
    s.add_op(False, 998)
    s.cycle()
    s.idle(start + model.BURST_SPAN - len(s.commands))
    s.cycle(rx=(0xC0, 0x00450067))
    s.cycle(rx=(0xC0, 0x00890012))
    s.send_burst(0xC0, 20)
    s.idle(LIMIT)
    s.read_back([996, 997, 998, 999, 1000])
    s.sync()

    # Stalled burst of one subcarrier, then a core reset in the cycle of its limit
    window = s.add_window()
    s.freeze = 1
    s.prepare(window, 0xD0)
    s.idle(70)
    s.send_burst(0xD0, 1)
    s.add_op(False, 0, abandon=True)
    s.cycle()
    s.idle(s.burst["line"] + LIMIT - len(s.commands))
    s.cycle(rx=(0xD0, 0x00000001), rst_n=0)
    s.cycle(rst_n=0)
    s.freeze = 0
    s.idle(10)
    s.sync()

    # Stalled cancelled burst, then another tag in the cycle of its limit, which ends it by the tag
    print("tag change in the cycle of the limit")
    window = s.add_window()
    s.step = 5
    s.prepare(window, 0xD8)
    s.idle(70)
    s.send_burst(0xD8, 300, gap_probability=0.05)
    s.add_op(True, 299, 0x00560078)
    s.cycle()
    s.idle(s.burst["line"] + LIMIT - len(s.commands))
    s.send_burst(0xD9, 8)
    s.read_back([296, 297, 298, 299, 300])
    s.idle(20)
    s.sync()

    # Tag wrap and a full matched burst with gaps
    print("matched burst across the tag wrap")
    window = s.add_window(limit=1024)
    s.step = 6
    s.prepare(window, 0x00)
    s.idle(70)
    s.send_burst(0xFF, 40)
    s.send_burst(0x00, N, gap_probability=0.15, long_gaps=2, limit=4096)
    s.idle(40)
    s.sync()

    # Read every coefficient back
    print("read-back of 2,048 coefficients")
    s.read_back(range(N))
    s.sync()


def main():
    parser = argparse.ArgumentParser(description="Generate canceller unit test vectors")
    parser.add_argument("--out", default="build/canceller/vectors")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    scenario = Scenario(arguments.seed)
    build(scenario)
    scenario.write_files(arguments.out)
    print(f"{len(scenario.commands)} cycles, {len(scenario.ops)} accesses, "
          f"{len(scenario.expected)} subcarriers, {len(scenario.events)} burst events, "
          f"{len(scenario.windows)} windows in {arguments.out}")
    print(", ".join(f"{count} {name}" for name, count in scenario.cases.items()))


if __name__ == "__main__":
    main()
