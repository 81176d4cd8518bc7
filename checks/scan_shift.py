#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import netlist  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "echo_canceller", "base")
DATABASES = ["3_3_place_gp.odb", "3_place.odb", "4_cts.odb", "5_*.odb", "6_final.odb"]
CHAINS = 16
PATTERN_CYCLES = 128
THREADS = 4
START = time.time()


def log(message):
    print(f"scan shift: {message}", flush=True)


def stop(message):
    print(f"FAIL {message}", flush=True)
    log(f"failed after {time.time() - START:.0f} s")
    sys.exit(1)


def run(command, log_path, environment=None, timeout=600):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except FileNotFoundError:
            stop(f"tool {command[0]} not found")
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s (see {log_path})")
    return result.returncode


def latest_database():
    candidates = [path for pattern in DATABASES for path in glob.glob(os.path.join(RESULTS, pattern))]
    if not candidates:
        stop(f"no placed or final database under {RESULTS}")
    return max(candidates, key=os.path.getmtime)


def cell_base(cell):
    base, _ = cell_models.split_cell(cell)
    return base or cell


class Connectivity:
    def __init__(self, design, directions):
        self.design = design
        self.parent = {}
        for left, right in design.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.driver = {}
        self.loads = {}
        self.pin_net = []
        for index, (cell, name, pins) in enumerate(design.instances):
            known = directions.get(cell, {})
            nets = {}
            for pin, bits in pins.items():
                if pin not in known:
                    stop(f"{name}: cell {cell} has no pin {pin} in its model")
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                nets[pin] = net
                if known[pin] == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            self.pin_net.append(nets)
        self.inputs = {self.find(bit): name for name, (direction, bits) in design.ports.items()
                       if direction == "input" for bit in bits}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def is_buffer(cell):
    return re.match(r"^(BUF|HB)", cell_base(cell)) is not None


def is_inverter(cell):
    return re.match(r"^(INV|CKINV)", cell_base(cell)) is not None


def is_scan_flop(cell):
    return cell_base(cell).startswith("SDF")


def follow(connectivity, net, scan_outputs):
    # Find what a chain net reaches through buffers and inverters: scan inputs of flops or scan outputs
    design = connectivity.design
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            targets.append(("port", scan_outputs[net], inverters))
        for index, pin in connectivity.loads.get(net, []):
            cell = design.instances[index][0]
            if pin == "SI" and is_scan_flop(cell):
                targets.append(("flop", index, inverters))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                output = connectivity.pin_net[index].get("Y")
                if output is not None:
                    stack.append((output, inverters + (1 if is_inverter(cell) else 0)))
    return targets


def clock_source(connectivity, net, cache):
    # Trace a clock net back to its port through buffers, inverters and clock gates
    start = net
    if start in cache:
        return cache[start]
    gated = False
    source = None
    design = connectivity.design
    for _ in range(64):
        if net in connectivity.inputs:
            source = connectivity.inputs[net]
            break
        if net not in connectivity.driver:
            break
        index, _ = connectivity.driver[net]
        cell = design.instances[index][0]
        nets = connectivity.pin_net[index]
        if cell_base(cell).startswith("ICG"):
            gated = True
            net = nets.get("CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = nets.get("A")
        else:
            break
    cache[start] = (source or "none", gated)
    return cache[start]


def trace_chains(connectivity, chain_count):
    design = connectivity.design
    scan_outputs = {connectivity.find(f"scan_out[{chain}]"): chain for chain in range(chain_count)}
    on_chain = {}
    chains = []
    problems = []
    for chain in range(chain_count):
        net = connectivity.find(f"scan_in[{chain}]")
        flops = []
        inverters = 0
        while True:
            targets = follow(connectivity, net, scan_outputs)
            where = f"after {design.instances[flops[-1]][1]}" if flops else f"at scan_in[{chain}]"
            if not targets:
                problems.append(f"chain {chain} cannot be traced: it breaks {where} (net {net} reaches no scan input)")
                break
            if len(targets) > 1:
                names = [f"scan_out[{t[1]}]" if t[0] == "port" else design.instances[t[1]][1] for t in targets]
                problems.append(f"chain {chain} cannot be traced: it forks {where} into {', '.join(names[:4])}")
                break
            kind, target, path_inverters = targets[0]
            inverters += path_inverters
            if kind == "port":
                if target != chain:
                    problems.append(f"chain {chain} cannot be traced: it ends at scan_out[{target}] {where}")
                    break
                chains.append({"chain": chain, "flops": flops, "inverters": inverters})
                break
            if target in on_chain:
                problems.append(f"chain {chain} cannot be traced: {design.instances[target][1]} is already on chain "
                                f"{on_chain[target]}")
                break
            on_chain[target] = chain
            flops.append(target)
            net = connectivity.pin_net[target].get("QN")
            if net is None:
                problems.append(f"chain {chain} cannot be traced: {design.instances[target][1]} has no QN net")
                break

    # Name the clock of each chain
    cache = {}
    for entry in chains:
        sources = set()
        gated = 0
        for index in entry["flops"]:
            clock_net = connectivity.pin_net[index].get("CLK")
            source, behind_gate = clock_source(connectivity, clock_net, cache) if clock_net else ("none", False)
            sources.add(source)
            gated += behind_gate
        entry["clock"] = "/".join(sorted(sources)) if sources else "none"
        entry["gated"] = gated
        if len(sources) > 1:
            problems.append(f"chain {entry['chain']} mixes clocks {entry['clock']}")

    # Find empty chains and flops off the chains
    for entry in chains:
        if not entry["flops"]:
            problems.append(f"chain {entry['chain']} holds no flops")
    stray = [name for index, (cell, name, _) in enumerate(design.instances)
             if is_scan_flop(cell) and index not in on_chain]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain, e.g. {', '.join(stray[:3])}")
    plain = [name for cell, name, _ in design.instances if re.match(r"^(DFF|DHL|DLL)", cell_base(cell))]
    if plain:
        problems.append(f"{len(plain)} flops or latches have no scan, e.g. {', '.join(plain[:3])}")
    return chains, problems


def pattern(chain, cycles):
    # Alternating bits, a walking one, a walking zero, then random bits
    generator = random.Random(chain)
    bits = []
    for cycle in range(cycles):
        if cycle < 32:
            bits.append(cycle & 1)
        elif cycle < 64:
            bits.append(int(cycle == 40 + chain % 16))
        elif cycle < 96:
            bits.append(int(cycle != 72 + chain % 16))
        else:
            bits.append(generator.getrandbits(1))
    return bits


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a database")
    parser.add_argument("--odb", default=os.environ.get("SCAN_SHIFT_ODB") or None)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--damage", choices=["cut", "swap", "enable"],
                        help="check a damaged copy of the database, which must fail")
    arguments = parser.parse_args()
    database = arguments.odb or latest_database()
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(database):
        stop(f"database {database} not found")

    # Damage a copy
    if arguments.damage:
        damaged = os.path.join(work, f"damaged_{arguments.damage}.odb")
        environment = dict(os.environ, SCAN_SHIFT_ODB=os.path.abspath(database), SCAN_SHIFT_DAMAGE=arguments.damage,
                           SCAN_SHIFT_DAMAGED=damaged)
        log_path = os.path.join(work, "damage.log")
        status = run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit",
                      os.path.join(CHECKS, "scan_shift_damage.tcl")], log_path, environment)
        if status != 0 or not os.path.exists(damaged):
            stop(f"could not damage a copy of {database} (see {log_path})")
        for line in open(log_path):
            if line.startswith("damage:"):
                log(line.strip())
        database = damaged

    # Write the netlist
    log(f"database {database}")
    netlist_path = os.path.join(work, "scan_netlist.v")
    if os.path.exists(netlist_path):
        os.remove(netlist_path)
    environment = dict(os.environ, SCAN_SHIFT_ODB=os.path.abspath(database), SCAN_SHIFT_NETLIST=netlist_path)
    status = run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit",
                  os.path.join(CHECKS, "scan_shift.tcl")], os.path.join(work, "openroad.log"), environment)
    if status != 0 or not os.path.exists(netlist_path):
        stop(f"OpenROAD could not write the netlist (exit {status}, see {work}/openroad.log)")
    log(f"netlist written in {time.time() - START:.0f} s")

    # Read it and build the cell models
    try:
        design = netlist.read(netlist_path)
    except netlist.NetlistError as error:
        stop(f"cannot read the netlist: {error}")
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        stop("the netlist has no scan_in or scan_out port")
    chain_count = len(design.ports["scan_in"][1])
    if len(design.ports["scan_out"][1]) != chain_count or chain_count != CHAINS:
        stop(f"scan_in and scan_out must be {CHAINS} bits wide, as the testbench drives them")
    models_path = os.path.join(work, "cell_models.v")
    try:
        directions, sources = cell_models.write_models(design.cells(), "verilator", models_path,
                                                       os.path.join(ROOT, "tb", "fakeram_256x128.sv"))
    except cell_models.ModelError as error:
        stop(f"cell models: {error}")
    counts = {}
    for origin in sources.values():
        counts[origin] = counts.get(origin, 0) + 1
    log(f"{len(design.instances)} instances of {len(sources)} cells; models: "
        + ", ".join(f"{count} {origin}" for origin, count in sorted(counts.items())))

    # Trace the chains
    connectivity = Connectivity(design, directions)
    chains, problems = trace_chains(connectivity, chain_count)
    log(f"traced {len(chains)} of {chain_count} chains, {sum(len(c['flops']) for c in chains)} flops")
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
    if problems:
        stop(f"{len(problems)} scan structure problems")

    # Write the stimulus
    longest = max(len(entry["flops"]) for entry in chains)
    cycles = longest + PATTERN_CYCLES
    streams = {entry["chain"]: pattern(entry["chain"], cycles) for entry in chains}
    stimulus_path = os.path.join(work, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in streams)
            handle.write(f"{word:04x}\n")

    # Build the simulation
    build = os.path.join(work, "verilator")
    binary = os.path.join(build, "Vscan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    log(f"building the simulation with Verilator ({THREADS} jobs)")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "-Mdir", build, "--x-assign", "fast", "--x-initial", "fast", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
               os.path.join(CHECKS, "scan_shift_tb.sv"), models_path, netlist_path]
    status = run(command, os.path.join(work, "verilator.log"), timeout=900)
    if status != 0 or not os.path.exists(binary):
        stop(f"Verilator build failed (exit {status}, see {work}/verilator.log)")
    log(f"simulation built in {time.time() - START:.0f} s")

    # Shift
    trace_path = os.path.join(work, "scan_out.hex")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    log(f"shifting {cycles} cycles through {len(chains)} chains")
    status = run([binary, f"+cycles={cycles}", f"+stimulus={stimulus_path}", f"+trace={trace_path}"],
                 os.path.join(work, "simulation.log"))
    if status != 0 or not os.path.exists(trace_path):
        stop(f"simulation failed (exit {status}, see {work}/simulation.log)")
    words = [int(line, 16) for line in open(trace_path).read().split()]
    if len(words) != cycles:
        stop(f"simulation recorded {len(words)} of {cycles} cycles")

    # Compare each scan output with its delayed, inverted input
    failures = 0
    for entry in chains:
        chain = entry["chain"]
        length = len(entry["flops"])
        inversion = (length + entry["inverters"]) & 1
        stream = streams[chain]
        observed = [(word >> chain) & 1 for word in words]
        misses = [cycle for cycle in range(length, cycles) if observed[cycle] != stream[cycle - length] ^ inversion]
        result = "PASS" if not misses else "FAIL"
        detail = ""
        if misses:
            failures += 1
            best = None
            for delay in range(0, cycles - 16):
                for flip in (0, 1):
                    matched = sum(observed[c] == stream[c - delay] ^ flip for c in range(delay, cycles))
                    if matched == cycles - delay and (best is None or delay < best[0]):
                        best = (delay, flip)
            behaves = (f", behaves as {best[0]} stages{' inverted' if best[1] else ''}" if best
                       else ", matches no shifted copy of its input")
            detail = f"  {len(misses)} misses from cycle {misses[0]}{behaves}"
        print(f"{result} chain {chain:2d}  clock {entry['clock']:<7}  {length:5d} flops  "
              f"{entry['gated']:4d} behind gates  {entry['inverters']} inverters  output "
              f"{'inverted' if inversion else 'true'}{detail}", flush=True)
    total = sum(len(entry["flops"]) for entry in chains)
    log(f"{len(chains)} chains, {total} flops, {cycles} shift cycles, {time.time() - START:.0f} s")
    if failures:
        stop(f"{failures} chains shifted wrongly")
    log("every chain shifted its pattern")


if __name__ == "__main__":
    main()
