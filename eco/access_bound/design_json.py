#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point the patched copy's design.json at the copy")
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--case-define", required=True, help="bench define that names the copy's case folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as handle:
        design = json.load(handle)

    # Move every source path into the copy
    # The specification, the flow settings and the constraints stay the project's own.
    missing = []

    def moved(path):
        if not os.path.exists(os.path.join(arguments.copy, path)):
            missing.append(path)
        return os.path.join(arguments.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    if design.get("model"):
        design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    if missing:
        print(f"access-bound: the copy has no {', '.join(missing)}")
        sys.exit(1)

    # Give the testbench the copy's case folder
    bench["defines"] = list(bench.get("defines") or []) + [arguments.case_define]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"access-bound: wrote {arguments.out}")


if __name__ == "__main__":
    main()
