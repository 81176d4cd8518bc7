#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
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
DEFAULT_NETLIST = os.path.join(ROOT, "build", "flow", "results", "asap7", "echo_canceller", "base", "1_2_yosys.v")
ORDERS = ["core", "control"]
START = time.time()


def log(message):
    print(f"reset xcheck: {message}", flush=True)


def stop(message):
    print(f"FAIL {message}", flush=True)
    log(f"failed after {time.time() - START:.0f} s")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            stop(f"tool {command[0]} not found")
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran past {timeout} s (see {log_path})")
    return result.returncode


def damage(source, damaged):
    # Feed the register's own value back to its D input, so that its reset never reaches it
    text = open(source).read()
    pattern = re.compile(r"(\b(?:DFF|SDF)\w+\s+\\u_control_port\.axi_bvalid\S*\s*\()([^;]*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        stop("damage: no register for u_control_port.axi_bvalid in the netlist")
    connections = match.group(2)
    output = re.search(r"\.QN\(\s*([^()\s]+(?:\s+)?)\s*\)", connections)
    if not output or not re.search(r"\.D\(", connections):
        stop("damage: the axi_bvalid register has no D and QN connections")
    connections = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(damage_hold)", connections)
    inverter = f"wire damage_hold;\n  INVx1_ASAP7_75t_L damage_hold_inverter (.A({output.group(1)}), .Y(damage_hold));\n  "
    text = text[:match.start()] + inverter + match.group(1) + connections + ");" + text[match.end():]
    with open(damaged, "w") as handle:
        handle.write(text)
    log(f"damage: u_control_port.axi_bvalid holds its own value in {damaged}")
    return damaged


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--netlist", default=os.environ.get("RESET_XCHECK_NETLIST") or DEFAULT_NETLIST)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--damage", action="store_true",
                        help="check a copy in which the axi_bvalid register never sees its reset, which must fail")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    source = arguments.netlist
    if not os.path.isfile(source):
        stop(f"netlist {source} not found")
    log(f"netlist {source}")
    if arguments.damage:
        source = damage(source, os.path.join(work, "damaged_netlist.v"))

    # Read the netlist and build the cell models
    try:
        design = netlist.read(source)
    except netlist.NetlistError as error:
        stop(f"cannot read the netlist: {error}")
    if design.module != "echo_canceller":
        stop(f"the netlist's module is {design.module}, not echo_canceller")
    models_path = os.path.join(work, "cell_models.v")
    try:
        _, sources = cell_models.write_models(design.cells(), "icarus", models_path,
                                              os.path.join(ROOT, "tb", "fakeram_256x128.sv"))
    except cell_models.ModelError as error:
        stop(f"cell models: {error}")
    counts = {}
    for origin in sources.values():
        counts[origin] = counts.get(origin, 0) + 1
    flops = sum(1 for cell, _, _ in design.instances if re.match(r"^(DFF|SDF)", cell))
    log(f"{len(design.instances)} instances, {flops} flops, {len(sources)} cells; models: "
        + ", ".join(f"{count} {origin}" for origin, count in sorted(counts.items())))

    # Compile
    simulation = os.path.join(work, "reset_xcheck.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    log("compiling with Icarus Verilog")
    status = run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_xcheck_tb",
                  os.path.join(CHECKS, "reset_xcheck_tb.sv"), models_path, source],
                 os.path.join(work, "iverilog.log"), timeout=300)
    if status != 0 or not os.path.exists(simulation):
        stop(f"Icarus could not compile the netlist (exit {status}, see {work}/iverilog.log)")
    log(f"compiled in {time.time() - START:.0f} s")

    # Simulate each order of the resets
    failed = 0
    for order in ORDERS:
        log_path = os.path.join(work, f"{order}_first.log")
        log(f"simulating with the {order} reset first")
        status = run(["vvp", "-n", simulation, f"+order={order}"], log_path, timeout=300)
        lines = open(log_path).read().splitlines()
        for line in lines:
            if line.startswith("reset xcheck:") or line.startswith("FAIL"):
                print(f"  {line}", flush=True)
        done = [line for line in lines if line.startswith("reset xcheck: done")]
        misses = [line for line in lines if line.startswith("FAIL")]
        if status != 0 or not done:
            print(f"FAIL simulation with the {order} reset first did not finish (exit {status}, see {log_path})")
            failed += 1
        elif misses:
            print(f"FAIL {order} reset first: {len(misses)} failures reported")
            failed += 1
    log(f"finished in {time.time() - START:.0f} s")
    if failed:
        stop(f"{failed} of {len(ORDERS)} simulations failed")
    log("no control output was unknown once its reset had acted")


if __name__ == "__main__":
    main()
