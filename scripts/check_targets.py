#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CHAIN_LIMIT, SLVT_LIMIT, TARGETS, read_config, read_pending  # noqa: E402

SLICE_COUNT = 4
LEVEL_SKEW_LIMIT_PS = 30.0  # between the levels at the slice ports, from the stage budget


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.missed = []
        self.listed = []

    def line(self, status, key, text):
        print("%-8s %s: %s" % (status, key, text))

    def item(self, key, passed, text):
        key = "targets/" + key
        if passed:
            self.line("PASS", key, text)
            return
        if any(fnmatch.fnmatchcase(key, row) for row in self.pending):
            self.line("PENDING", key, text)
            self.listed.append(key)
            return
        self.line("FAIL", key, text)
        self.missed.append(key)

    def cannot(self, key, text):
        self.line("ERROR", "targets/" + key, "not measured: " + text)
        self.missed.append("targets/" + key)


# FIGURE FILES
def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun("missing figures %s" % path)
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise CannotRun("%s is incomplete" % path)
    return [line.split() for line in lines[:-1] if line.strip()]


def first(rows, key, path):
    for words in rows:
        if words[0] == key:
            return words[1:]
    raise CannotRun("%s has no %s line" % (path, key))


def stage_of(database):
    match = re.search(r"/(\d)_[^/]*\.odb$", database)
    if not match:
        raise CannotRun("no flow stage in the database name %s" % database)
    return int(match.group(1)), Path(database).stem


# LAYOUT TARGETS
def layout_targets(report, level, path, config, slice_chains):
    rows = read_figures(path)
    database = " ".join(first(rows, "database", path))
    print("INFO     targets/%s: %s" % (level, database))
    target = TARGETS[level]

    width, height = (float(value) for value in first(rows, "die_um", path))
    low, high = target["aspect"]
    ratio = height / width
    shape = "height over width" if ratio >= 1 else "width over height"
    shown = (ratio, low, high) if ratio >= 1 else (1 / ratio, 1 / high, 1 / low)
    report.item("%s/aspect" % level, low <= ratio <= high,
                "die %.2f x %.2f um, %s %.2f (limit %.2f to %.2f)" % ((width, height, shape) + shown))

    counts = {words[1]: int(words[2]) for words in rows if words[0] == "cells"}
    logic_area = float(first(rows, "logic_area_um2", path)[0])
    macro_area = float(first(rows, "macro_area_um2", path)[0])
    core = [float(value) for value in first(rows, "core_um", path)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if target["utilization"]:
        low, high = target["utilization"]
        utilization = (logic_area + macro_area) / core_area
        report.item("%s/utilization" % level, low <= utilization <= high,
                    "cells %.0f um2 and macros %.0f um2 over a core of %.0f um2, %.1f%% "
                    "(limit %.0f to %.0f%%, sized at 60%%)"
                    % (logic_area, macro_area, core_area, 100 * utilization, 100 * low, 100 * high))

    if "slices" in target:
        rule = target["slices"]
        slices = [words for words in rows if words[0] == "slice"]
        boxes = sorted((float(words[2]), float(words[3]), float(words[4]), float(words[5])) for words in slices)
        channels = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        if len(boxes) != rule["count"]:
            report.item("%s/channels" % level, False, "%d slices placed, %d expected" % (len(boxes), rule["count"]))
        else:
            report.item("%s/channels" % level, min(channels) >= 0 and max(channels) <= rule["channel_um"],
                        "channels between slices %s um (limit %.1f)"
                        % (", ".join("%.2f" % value for value in channels), rule["channel_um"]))

    chains = {}
    for words in rows:
        if words[0] == "chain":
            chains[words[1]] = {"flops": int(words[3]), "end": words[5], "through": words[7]}
    scan = first(rows, "scan_flops", path)
    own_chains = 0
    fields = read_config(config).get("SCAN_CHAINS", "").split()
    for index in range(0, len(fields), 3):
        own_chains += int(fields[index + 2]) - int(fields[index + 1]) + 1
    expected = own_chains
    if level == "ete_engine":
        expected += SLICE_COUNT * len(slice_chains)
    faults = []
    lengths = {}
    for port, chain in chains.items():
        number = re.search(r"\[(\d+)\]", port).group(1)
        length = chain["flops"]
        if chain["end"] != "scan_out[%s]" % number:
            faults.append("%s ends %s" % (port, chain["end"]))
        if (int(number) >= own_chains) != (chain["through"] != "-"):
            faults.append("%s passes %s" % (port, "no slice" if chain["through"] == "-" else chain["through"]))
        if chain["through"] != "-":
            for step in chain["through"].split(","):
                slice_port = step.split("/", 1)[1]
                if slice_port not in slice_chains:
                    faults.append("%s passes %s, which the slice figures lack" % (port, step))
                else:
                    length += slice_chains[slice_port]
        lengths[port] = length
    report.item("%s/chains_traced" % level, not faults and len(chains) == expected
                and scan[0] == scan[2],
                "%d of %d chains from scan_in to its scan_out, %s of %s scan flops on a chain%s"
                % (len(chains) - len(faults), expected, scan[2], scan[0],
                   (": " + "; ".join(faults[:4])) if faults else ""))
    if lengths:
        longest = max(lengths, key=lengths.get)
        report.item("%s/chain_length" % level, lengths[longest] <= CHAIN_LIMIT,
                    "longest chain %d flops (%s), shortest %d (limit %d)"
                    % (lengths[longest], longest, min(lengths.values()), CHAIN_LIMIT))
    else:
        report.cannot("%s/chain_length" % level, "no scan_in port in %s" % database)
    return counts, {port: chain["flops"] for port, chain in chains.items()}, database


# THRESHOLD MIX OVER BOTH LEVELS
def threshold_mix(report, slice_counts, top_counts):
    logic = ("LVT", "RVT", "SLVT", "other")
    cells = sum(top_counts[name] for name in logic) + SLICE_COUNT * sum(slice_counts[name] for name in logic)
    slvt = top_counts["SLVT"] + SLICE_COUNT * slice_counts["SLVT"]
    share = slvt / cells if cells else 1.0
    report.item("engine/slvt_share", cells > 0 and share <= SLVT_LIMIT,
                "%d of %d standard cells in SLVT over the top and %d slices, %.1f%% (limit %.0f%%)"
                % (slvt, cells, SLICE_COUNT, 100 * share, 100 * SLVT_LIMIT))
    for name in logic:
        print("INFO     targets/engine/cells_%s: top %d, slice %d, engine %d" % (
            name, top_counts[name], slice_counts[name], top_counts[name] + SLICE_COUNT * slice_counts[name]))


# CLOCK TREE OF EACH LEVEL
def clock_targets(report, level, paths, database, corners, modes):
    stage, name = stage_of(database)
    if stage < 4:
        report.cannot("%s/clock_tree" % level, "%s is from before the clock tree" % name)
        return
    limits_seen = False
    for corner in corners:
        for mode in modes:
            key = "%s/%s/%s" % (level, corner, mode)
            path = paths.get((level, corner, mode))
            if path is None:
                report.cannot(key + "/clock", "no clock figures given for this corner and mode")
                continue
            try:
                rows = read_figures(path)
                if " ".join(first(rows, "database", path)) != database:
                    raise CannotRun("%s measured another database" % path)
                parasitics = first(rows, "parasitics", path)
            except CannotRun as error:
                report.cannot(key + "/clock", str(error))
                continue
            clocks = [words for words in rows if words[0] == "clock"]
            if not clocks:
                report.cannot(key + "/clock", "%s names no clock" % path)
            for words in clocks:
                clock = words[1]
                if words[3] == "0":
                    report.cannot("%s/%s" % (key, clock), "the clock reaches no register")
                    continue
                low, mean, high = (float(value) for value in words[5:8])
                print("RECORD   targets/%s/%s: %s sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, "
                      "parasitics %s; the specification sets no limit on either"
                      % (key, clock, words[3], low, high, mean, float(words[9]), parasitics[0]))
            limits = [words for words in rows if words[0] == "clock_slew_limit"]
            if not limits:
                report.cannot(key + "/clock_slew", "%s has no clock_slew_limit line" % path)
                continue
            if limits[0][1] == "none":
                continue
            limits_seen = True
            slews = [words for words in rows if words[0] == "clock_slew"]
            if not slews:
                report.cannot(key + "/clock_slew", "the limit matched no clock of the design")
            for words in slews:
                report.item("%s/clock_slew/%s" % (key, words[1]), words[8] == "at" and int(words[11]) == 0,
                            "%s pins on the tree, worst %s ps at %s, %s over (limit %s ps)"
                            % (words[5], words[7], words[9], words[11], words[3]))
    if not limits_seen:
        print("N/A      targets/%s/clock_slew: the constraints set no clock-path max transition" % level)


# FLAT TIMING FIGURES
def level_skew(report, paths, corners, modes):
    for corner in corners:
        for mode in modes:
            key = "engine/%s/%s/level_skew" % (corner, mode)
            path = paths.get((corner, mode))
            if path is None:
                report.cannot(key, "no flat timing figures for this corner and mode")
                continue
            try:
                rows = read_figures(path)
                clock_state = first(rows, "clocks", path)[0]
            except CannotRun as error:
                report.cannot(key, str(error))
                continue
            if clock_state != "propagated":
                report.cannot(key, "the flat run had ideal clocks (%s)" % " ".join(first(rows, "database", path)))
                continue
            skews = [words for words in rows if words[0] == "level_skew"]
            if len(skews) != SLICE_COUNT:
                report.cannot(key, "%d of %d slices have a figure in %s" % (len(skews), SLICE_COUNT, path))
                continue
            report.item(key, all(abs(float(words[3])) <= LEVEL_SKEW_LIMIT_PS for words in skews),
                        "slice port registers against the top's, %s (limit %.0f ps)"
                        % (", ".join("%s %+.1f ps" % (words[1], float(words[3])) for words in skews),
                           LEVEL_SKEW_LIMIT_PS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-layout", required=True)
    parser.add_argument("--engine-layout", required=True)
    parser.add_argument("--slice-config", default="flow/ete_slice/config.mk")
    parser.add_argument("--engine-config", default="flow/ete_engine/config.mk")
    parser.add_argument("--clock", nargs="*", default=[], help="LEVEL_CORNER_MODE.txt figures")
    parser.add_argument("--flat", nargs="*", default=[], help="CORNER_MODE.figures from flat timing")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    report = Report(read_pending(options.pending))
    try:
        slice_counts, slice_chains, slice_db = layout_targets(
            report, "ete_slice", options.slice_layout, options.slice_config, {})
        slice_ports = {"scan_in[%s]" % re.search(r"\[(\d+)\]", port).group(1): length
                       for port, length in slice_chains.items()}
        top_counts, _, top_db = layout_targets(
            report, "ete_engine", options.engine_layout, options.engine_config, slice_ports)
        threshold_mix(report, slice_counts, top_counts)

        clocks = {}
        for path in options.clock:
            level, corner, mode = Path(path).stem.rsplit("_", 2)
            clocks[(level, corner, mode)] = path
        clock_targets(report, "ete_slice", clocks, slice_db, options.corners, options.modes)
        clock_targets(report, "ete_engine", clocks, top_db, options.corners, options.modes)

        flat = {}
        for path in options.flat:
            corner, mode = Path(path).stem.split("_")[-2:]
            flat[(corner, mode)] = path
        level_skew(report, flat, options.corners, options.modes)
    except (CannotRun, KeyError, ValueError, IndexError, AttributeError) as error:
        print("ERROR    targets: the check can't run: %s" % error)
        return 2

    if report.missed:
        print("targets FAIL: %s" % ", ".join(report.missed))
        return 1
    if report.listed:
        print("targets PASS, with the misses that signoff/pending lists: %s" % ", ".join(report.listed))
        return 0
    print("targets PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
