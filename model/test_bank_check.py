#!/usr/bin/env python3
# Bank check self-test

import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from test_support import Results

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bank_check.py")


def run(*arguments):
    completed = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True)
    lines = completed.stdout.splitlines()
    summary = lines[-1] if lines else "(no output)"
    conflict = next((line.strip() for line in lines if "first conflict" in line), "")
    return completed.returncode, summary, conflict, completed.stdout


results = Results("bank check self-test")

# Run the check on the specified mapping
code, summary, conflict, output = run()
results.check("specified mapping passes", code == 0 and summary.endswith(" 0 failed"), summary)
timing = next((line for line in output.splitlines() if line.startswith("run time")), "run time missing")
print(f"  {timing}")

# Run the check on broken mappings and delays
cases = [("--broken",), ("--broken", "buffer"), ("--broken", "edge"),
         ("--delay", "16", "--no-waits"), ("--delay", "17", "--no-waits"), ("--delay", "19", "--no-waits")]
for arguments in cases:
    code, summary, conflict, _ = run(*arguments)
    name = " ".join(a for a in arguments if a != "--no-waits")
    results.check(f"{name} fails", code != 0 and " 0 failed" not in summary and conflict != "",
                  f"{summary}; {conflict[conflict.find('first conflict'):]}")

results.finish()
