#!/usr/bin/env python3
# Writes revision B's design description from revision A's: RTL, reference model and testbench
# from the patched copy, and every run with +revision=b (the directed run then ends with the
# margin cases).
import argparse
import json
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    return "%s/%s" % (copy, path) if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--new-bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["model"] = moved(design["model"], args.copy)

    bench = design["bench"]
    files = []
    for path in bench["files"]:
        files.append(moved(path, args.copy))
        if path == "tb/ete_tests_pkg.sv":
            files.append(args.new_bench)
    if args.new_bench not in files:
        raise SystemExit("no tb/ete_tests_pkg.sv in %s" % args.design)
    bench["files"] = files
    bench["plusargs"] = [run + " +revision=b" for run in bench["plusargs"]]

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
