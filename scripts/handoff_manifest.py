#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

SOURCES = ("6_final.odb", "6_final.spef", "6_final.gds")


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            md5.update(block)
    return md5.hexdigest()


def conditions(path):
    with open(path) as handle:
        head = handle.read(1 << 16)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        raise SystemExit(f"{path}: no nominal voltage or temperature")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--results", action="append", default=[], help="LEVEL=folder of its final databases")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    folder = Path(args.set)
    results = dict(item.split("=", 1) for item in args.results)
    slowest = args.corners[0]
    corner_text = ", ".join(args.corners[:-1]) + " and " + args.corners[-1]
    lines = [
        f"Sabhal-ETE hand-off set, revision {args.revision.upper()}",
        "",
        f"Written by make handoff REVISION={args.revision} at commit {args.commit} of the implementation",
        "repository, from the final databases below as they stood. Every file of the set is listed at",
        "the end with its source and corner.",
        "",
        "SOURCE DATABASES",
        "Each file's source below is one of these, in the folder of its level.",
    ]
    for level in args.levels:
        lines.append(f"{level}: {Path(results[level]).resolve()}")
        for name in SOURCES:
            path = Path(results[level]) / name
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
            lines.append(f"  {name:<12} {path.stat().st_size:>11} bytes  {stamp}")
    views = {level: {corner: conditions(folder / level / f"{level}_{corner}.lib") for corner in args.corners}
             for level in args.levels}
    lines += [
        "",
        "CORNERS",
    ]
    lines += [f"{corner}: {views[args.levels[0]][corner]}" for corner in args.corners]
    lines += [
        "",
        "NOTES",
        "- Each Liberty view was written in a session of its own with only its corner's cells loaded",
        "  (with several corners loaded, the fast view takes the slow corner's clock to output). The",
        "  constraints were the functional mode's without set_driving_cell, since the timing model counts",
        "  the clock port's driver into every arc. The abstract comes from the slow corner's session.",
        "- The memories have a typical view only, the same at every corner. The constraints derate their",
        "  arcs by 10%.",
        "- The engine's views were timed with the four slices bound to the slice's view of the same corner",
        "  from this set. The timing model leaves out exceptions given with -through or -to (the",
        "  functional false path through the slices' scan inputs and the bounds between clk and fclk), so",
        "  the engine's views can be tighter than its layout.",
        f"- The kit's extraction has a single set of rules ({Path(args.rules).name}) and no process corners.",
        "  Each level's SPEF is the flow's extraction of its final database with those rules, and the same",
        f"  file is given at {corner_text}: resistance and capacitance do not change with the corner. The",
        "  Liberty views of every corner were timed on it, as the sign-off command times this kit.",
        "- The constraints of each mode are the repository's, read on the routed layout at "
        f"{slowest} with the",
        "  clocks propagated and written out whole. Each port budget therefore names the register clock",
        "  pin nearest the mean clock arrival, which the repository's files pick by a procedure as they are",
        "  read.",
        "- The netlist is written from the final database and leaves out the cells without a signal pin",
        "  (taps, fillers and decaps). The engine's GDS holds the slice's layout as the engine's flow",
        "  merged it.",
        "",
        "FILES",
        f"{'file':<32} {'bytes':>11}  {'md5':<32}  {'source':<19} corner",
    ]
    for level in args.levels:
        entries = [
            (f"{level}.gds", "6_final.gds", "all"),
            (f"{level}.lef", "6_final.odb", f"all (from the {slowest} session)"),
            (f"{level}.v", "6_final.odb", "all"),
        ]
        for corner in args.corners:
            source = "6_final.odb, .spef"
            entries.append((f"{level}_{corner}.lib", source, f"{corner}, {views[level][corner]}"))
        for corner in args.corners:
            entries.append((f"{level}_{corner}.spef", "6_final.spef", f"{corner} (one extraction for all)"))
        for mode in args.modes:
            constraints = f"{level}.sdc" if mode == "func" else f"{level}_{mode}.sdc"
            entries.append((f"{level}_{mode}.sdc", "6_final.odb, .spef",
                            f"{slowest}, {mode} mode (constraints/{constraints})"))
        for name, source, corner in entries:
            path = folder / level / name
            if not path.is_file():
                raise SystemExit(f"manifest: {path} is missing")
            lines.append(f"{level + '/' + name:<32} {path.stat().st_size:>11}  {digest(path)}  "
                         f"{source:<19} {corner}")

    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {folder / 'MANIFEST.txt'}: {sum(1 for line in lines if '/' in line.split(' ')[0])} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
