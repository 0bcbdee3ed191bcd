#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Clock-to-output is compared at the clock slew and output load that the constraints give a port.
CLOCK_SLEW_PS = 20.0
OUTPUT_LOAD_FF = 4.0
SUPPLIES = {"VDD", "VSS"}


class CannotRun(Exception):
    pass


# LEF AND DEF
def lef_pins(path, macro):
    text = Path(path).read_text()
    found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (macro, macro), text, re.S | re.M)
    if not found:
        raise CannotRun(f"{path} has no macro {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        pins[pin.group(1).replace("\\", "")] = direction.group(1).lower() if direction else "input"
    return pins


def def_pins(path):
    pins = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                return pins
            entry += line
            if ";" in line:
                name = re.match(r"\s*-\s+(\S+)", entry)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
                if not name:
                    raise CannotRun(f"{path}: unread pin entry {entry.strip()[:80]}")
                pins[name.group(1).replace("\\", "")] = direction.group(1).lower() if direction else "input"
                entry = ""
    raise CannotRun(f"{path} has no complete PINS section")


# LIBERTY
def groups(text, head):
    """Yields (argument, body) of each group that opens with head, such as pin or timing."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % head, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise CannotRun(f"unbalanced {head} group {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(body, template):
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    point = []
    for variable, axis in template:
        if variable == "total_output_net_capacitance":
            point.append((axis, OUTPUT_LOAD_FF))
        else:
            point.append((axis, CLOCK_SLEW_PS))
    if len(point) == 1:
        lower, upper, share = interpolate(point[0][0], point[0][1])
        return values[lower] + share * (values[upper] - values[lower])
    (rows, row_value), (columns, column_value) = point
    row_low, row_high, row_share = interpolate(rows, row_value)
    column_low, column_high, column_share = interpolate(columns, column_value)
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def read_liberty(path):
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library:
        raise CannotRun(f"{path} has no library group")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = dict(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body))
        templates[name] = [(variable, numbers(indices[number])) for number, variable in sorted(variables)]
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise CannotRun(f"{path} has {len(cells)} cells, not one")
    cell, cell_body = cells[0]
    pins = {}
    clock_to_output = {}
    for pin, body in groups(cell_body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[pin] = direction.group(1) if direction else "input"
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) != "rising_edge":
                continue
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing).group(1)
            # Early times stand in the groups with an sdf_cond.
            early = "sdf_cond" in timing
            delays = [table_value(table, templates[template])
                      for template, table in list(groups(timing, "cell_rise")) + list(groups(timing, "cell_fall"))]
            if not delays:
                raise CannotRun(f"{path}: clock arc of {pin} has no delay table")
            key = (pin, related, "early" if early else "late")
            clock_to_output[key] = min(delays) if early else max(delays)
    return {"library": library.group(1), "cell": cell, "pins": pins, "clock_to_output": clock_to_output}


# CHECKS
class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failed += 1


def check_files(checks, folder, level, corners, modes):
    expected = {
        f"{level}.gds": lambda head: head[:4] == b"\x00\x06\x00\x02",
        f"{level}.lef": lambda head: b"MACRO" in head or b"VERSION" in head,
        f"{level}.v": lambda head: b"module" in head,
    }
    for corner in corners:
        expected[f"{level}_{corner}.lib"] = lambda head: b"library" in head
        expected[f"{level}_{corner}.spef"] = lambda head: head.startswith(b"*SPEF")
    for mode in modes:
        expected[f"{level}_{mode}.sdc"] = lambda head: b"create_clock" in head
    for name, looks_right in expected.items():
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            checks.result(False, f"{level} file {name}: missing or empty")
            continue
        with open(path, "rb") as handle:
            head = handle.read(1 << 20)
        checks.result(looks_right(head), f"{level} file {name}: {path.stat().st_size} bytes")


def check_pins(checks, level, lef, design, views):
    lef_signals = {name: kind for name, kind in lef.items() if name not in SUPPLIES}
    def_signals = {name: kind for name, kind in design.items() if name not in SUPPLIES}
    missing = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    turned = sorted(name for name in set(def_signals) & set(lef_signals) if def_signals[name] != lef_signals[name])
    checks.result(not missing and not extra and not turned,
                  f"{level} abstract: {len(lef_signals)} signal pins against {len(def_signals)} in the routed DEF"
                  + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else "")
                  + (f", direction differs on {turned[:5]}" if turned else ""))
    for corner, view in views.items():
        differ = sorted(set(view["pins"]) ^ set(lef_signals))
        checks.result(not differ, f"{level} {corner} view: {len(view['pins'])} pins against the abstract's "
                      f"{len(lef_signals)}" + (f", differing {differ[:5]}" if differ else ""))


def check_clock_to_output(checks, level, views, corners):
    slow, fast = views[corners[0]], views[corners[-1]]
    arcs = set(slow["clock_to_output"])
    if not arcs:
        checks.result(False, f"{level}: the {corners[0]} view has no clock-to-output arc")
        return
    if set(fast["clock_to_output"]) != arcs:
        checks.result(False, f"{level}: the {corners[0]} and {corners[-1]} views have different clock-to-output arcs")
        return
    for side, pick in (("late", max), ("early", min)):
        keys = [key for key in arcs if key[2] == side]
        if not keys:
            continue
        figures = {corner: pick(views[corner]["clock_to_output"][key] for key in keys) for corner in corners}
        not_faster = [key[0] for key in keys if fast["clock_to_output"][key] >= slow["clock_to_output"][key]]
        ordered = all(figures[corners[index]] > figures[corners[index + 1]] for index in range(len(corners) - 1))
        text = ", ".join(f"{corner} {figures[corner]:.1f} ps" for corner in corners)
        checks.result(not not_faster and ordered,
                      f"{level} {side} clock to output ({'worst' if side == 'late' else 'least'} of {len(keys)} arcs "
                      f"at {CLOCK_SLEW_PS:g} ps and {OUTPUT_LOAD_FF:g} fF): {text}"
                      + (f"; not faster at {corners[-1]} on {len(not_faster)} arcs, as {not_faster[:3]}" if not_faster else ""))


def check_blocks(checks, reports, copies):
    for report in reports:
        path = Path(report)
        if not path.is_file():
            checks.result(False, f"block timing: no report {report}")
            continue
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
        untimed = [" ".join(line) for line in lines if "untimed" in line]
        figures = {}
        for line in lines:
            if len(line) != 6 or line[2] != "into" or line[4] != "out_of":
                checks.result(False, f"block timing: unread line in {report}: {' '.join(line)}")
                return
            for value in (line[3], line[5]):
                if value != "untimed":
                    figures.setdefault(line[1], []).append(float(value))
        count = len({line[0] for line in lines})
        text = ", ".join(f"worst {delay} slack {min(values):.1f} ps" for delay, values in sorted(figures.items()))
        checks.result(count == copies and not untimed and set(figures) == {"max", "min"},
                      f"block timing {path.name}: {count} copies timed through their views, {text}"
                      + (f"; untimed: {untimed[:2]}" if untimed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=routed DEF")
    parser.add_argument("--blocks", nargs="*", default=[], help="block timing reports of the engine")
    parser.add_argument("--block-copies", type=int, default=4)
    args = parser.parse_args()

    checks = Checks()
    defs = dict(item.split("=", 1) for item in args.defs)
    try:
        for level in args.levels:
            folder = Path(args.set) / level
            check_files(checks, folder, level, args.corners, args.modes)
            if level not in defs:
                raise CannotRun(f"no routed DEF is given for {level}")
            views = {corner: read_liberty(folder / f"{level}_{corner}.lib") for corner in args.corners}
            for corner, view in views.items():
                checks.result(view["library"] == f"{level}_{corner}" and view["cell"] == level,
                              f"{level} {corner} view: library {view['library']}, cell {view['cell']}")
            check_pins(checks, level, lef_pins(folder / f"{level}.lef", level), def_pins(defs[level]), views)
            check_clock_to_output(checks, level, views, args.corners)
        check_blocks(checks, args.blocks, args.block_copies)
    except (CannotRun, OSError, AttributeError, KeyError, ValueError) as error:
        checks.result(False, f"hand-off check cannot run: {error}")

    print(f"hand-off check: {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
