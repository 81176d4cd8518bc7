#!/usr/bin/env python3
# Model test runner

import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = [("test_transform.py",), ("test_arithmetic.py",), ("test_bank_check.py",), ("test_bursts.py",),
           ("test_convergence.py",), ("test_channels.py", "--quick")]

passed = failed = 0
started = time.time()
for script, *arguments in SCRIPTS:
    name = " ".join([script, *arguments])
    print(f"running {name}", flush=True)
    began = time.time()
    completed = subprocess.run([sys.executable, os.path.join(HERE, script), *arguments], capture_output=True, text=True)
    lines = completed.stdout.splitlines()
    summary = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1]) if lines else None

    # Count a crash or a missing summary as a failure
    if summary is None:
        failed += 1
        print(completed.stdout + completed.stderr)
        print(f"  FAIL  {name}: no summary line, exit code {completed.returncode}", flush=True)
        continue
    script_passed, script_failed = int(summary.group(1)), int(summary.group(2))
    if completed.returncode != 0 and script_failed == 0:
        script_failed = 1
    passed += script_passed
    failed += script_failed
    for line in lines:
        if "FAIL" in line:
            print(line)
    print(f"  {script_passed} passed, {script_failed} failed in {time.time() - began:.1f} s", flush=True)

print(f"total run time {time.time() - started:.1f} s")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
