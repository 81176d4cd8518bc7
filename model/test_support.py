# Test result counting

import sys


class Results:
    def __init__(self, title):
        self.passed = 0
        self.failed = 0
        print(title, flush=True)

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {name}" + (f": {detail}" if detail else ""), flush=True)
        else:
            self.failed += 1
            print(f"  FAIL  {name}" + (f": {detail}" if detail else ""), flush=True)
        return condition

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)
