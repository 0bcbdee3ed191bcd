#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# TARGETS
# From the specification's floorplan and test sections.
TARGETS = {
    "ete_slice": {
        "aspect": (1.8, 2.2),          # height over width: 1:2 tall within 10% ("Aspect ratio tolerance")
        "utilization": (0.55, 0.72),   # cells and macros over the core, 60% at synthesis
        "pin_edge": "south",
        "pin_layers": {"M3", "M5"},
        "min_layer": "M2",
        "max_layer": "M6",
        "supply_layer": "M6",
        "macro_orientations": {"R0", "MY"},
        "macro_counts": {"fakeram_256x128": 8, "fakeram7_128x64": 4, "fakeregfile_128x64": 8},
        "chains": 48,
    },
    "ete_engine": {
        "aspect": (1.0 / 2.2, 1.0 / 1.8),  # height over width: 2:1 wide within 10% ("Aspect ratio tolerance")
        "utilization": None,
        "pin_edge": "south",
        "pin_layers": {"M5", "M7"},
        "min_layer": "M2",
        "max_layer": "M7",
        "supply_layer": "M9",
        "macro_orientations": {"R0", "MY"},
        "macro_counts": {"fakeregfile_64x64": 16, "fakeram_256x64": 2, "ete_slice": 4},
        "chains": 128,
        "slices": {"master": "ete_slice", "count": 4, "channel_um": 10.0},
    },
}
CHAIN_LIMIT = 350
SLVT_LIMIT = 0.35  # share of standard cells
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CannotRun(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF
def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        raise CannotRun("the DEF has no %s section" % section)
    for chunk in match.group(1).split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[name] = {"master": master, "place": place}

    pins = {}
    for words in statements(text, "PINS"):
        name = words[0]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        pins[name] = {"layer": layer, "place": place, "direction": direction}

    nets = {}
    for words in statements(text, "NETS"):
        name = words[0]
        joined = " ".join(words[1:])
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])

    supply_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                supply_layers.add(words[index + 1])
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


# FLOW SETTINGS
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pending(path):
    keys = []
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.append(line.split()[0])
    return keys


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = []

    def item(self, target, passed, text):
        key = "floorplan/%s/%s" % (self.level, target)
        if passed:
            print("PASS     %s: %s" % (key, text))
        elif any(fnmatch.fnmatchcase(key, row) for row in self.pending):
            print("PENDING  %s: %s" % (key, text))
        else:
            print("FAIL     %s: %s" % (key, text))
            self.failed.append(key)


def box_of(component, masters):
    x, y, orientation = component["place"]
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                     "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def check(level, layout, masters, settings, report):
    target = TARGETS[level]
    west, south, east, north = layout["die"]
    width, height = east - west, north - south
    components = layout["components"]

    # OUTLINE
    low, high = target["aspect"]
    ratio = height / width
    report.item("aspect", low <= ratio <= high,
                "die %.2f x %.2f um, height over width %.3f (target %.3f to %.3f)"
                % (width, height, ratio, low, high))

    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        raise CannotRun("the flow settings give no CORE_AREA")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # MACROS
    macros = {name: component for name, component in components.items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    report.item("macro_count", counts == target["macro_counts"],
                "macros %s (target %s)" % (sorted(counts.items()), sorted(target["macro_counts"].items())))

    unplaced = [name for name, component in macros.items() if component["place"] is None]
    report.item("macro_placed", not unplaced, "%d macros without a place" % len(unplaced))
    placed_macros = {name: component for name, component in macros.items() if component["place"]}

    wrong = sorted("%s %s" % (name, ORIENTATION_NAMES.get(component["place"][2], component["place"][2]))
                   for name, component in placed_macros.items()
                   if ORIENTATION_NAMES.get(component["place"][2]) not in target["macro_orientations"])
    report.item("macro_orientation", not wrong,
                "%d macros outside %s%s" % (len(wrong), sorted(target["macro_orientations"]),
                                             (": " + ", ".join(wrong[:5])) if wrong else ""))

    boxes = {name: box_of(component, masters) for name, component in placed_macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3
               or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    names = sorted(boxes)
    clashes = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
               if overlaps(boxes[a], boxes[b])]
    report.item("macro_legal", not outside and not clashes,
                "%d macros outside the core, %d overlapping pairs" % (len(outside), len(clashes)))

    # KEEP-OUTS
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "").split()]
    if len(halo) != 2:
        raise CannotRun("the flow settings give no MACRO_PLACE_HALO")
    keep_out = min(halo)
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CannotRun("no LEF for master %s" % component["master"])
        if name in macros or component["place"] is None or component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, masters)
        if any(gap(box, macro_box) < keep_out - 1e-3 for macro_box in boxes.values()):
            intruders.append(name)
    report.item("keep_out", not intruders,
                "%d cells within %.2f um of a macro%s" % (len(intruders), keep_out,
                                                          (": " + ", ".join(intruders[:3])) if intruders else ""))

    # UTILIZATION
    cell_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                    for component in components.values())
    utilization = cell_area / core_area
    if target["utilization"]:
        low, high = target["utilization"]
        report.item("utilization", low <= utilization <= high,
                    "cells and macros %.0f um2 over a core of %.0f um2, %.1f%% (target %.0f to %.0f%%)"
                    % (cell_area, core_area, 100 * utilization, 100 * low, 100 * high))

    # THRESHOLD MIX
    cells = [component["master"] for component in components.values()
             if masters[component["master"]]["class"] != "BLOCK"]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells) if cells else 0.0
    report.item("slvt_share", share <= SLVT_LIMIT,
                "%d of %d standard cells in SLVT, %.1f%% (at most %.0f%%)"
                % (slvt, len(cells), 100 * share, 100 * SLVT_LIMIT))

    # SLICES IN A ROW
    if "slices" in target:
        rule = target["slices"]
        slices = sorted((boxes[name] for name, component in placed_macros.items()
                         if component["master"] == rule["master"]), key=lambda box: box[0])
        channels = [right[0] - left[2] for left, right in zip(slices, slices[1:])]
        in_row = len({round(box[1], 3) for box in slices}) == 1
        at_north = all(abs(box[3] - core[3]) < 0.5 for box in slices)
        report.item("slice_row", len(slices) == rule["count"] and in_row and at_north,
                    "%d slices, in one row %s, at the north edge %s" % (len(slices), in_row, at_north))
        report.item("slice_channels", bool(channels) and max(channels) <= rule["channel_um"] and min(channels) >= 0,
                    "channels %s um (at most %.1f)" % ([round(value, 3) for value in channels], rule["channel_um"]))
        orientations = {placed_macros[name]["place"][2] for name in placed_macros
                        if placed_macros[name]["master"] == rule["master"]}
        report.item("slice_orientation", orientations == {"N"},
                    "slice orientations %s" % sorted(ORIENTATION_NAMES.get(value, value) for value in orientations))
        if slices:
            print("INFO     floorplan/%s/strip: strip height %.2f um under the slices"
                  % (level, slices[0][1] - core[1]))

    # PINS
    edge_tolerance = 0.5
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["place"] is None:
            misplaced.append(name + " unplaced")
        elif target["pin_edge"] == "south" and abs(pin["place"][1] - south) > edge_tolerance:
            misplaced.append("%s at y %.2f" % (name, pin["place"][1]))
    report.item("pin_side", not misplaced,
                "%d of %d pins off the %s edge%s" % (len(misplaced), len(layout["pins"]), target["pin_edge"],
                                                    (": " + ", ".join(misplaced[:3])) if misplaced else ""))
    layers = {}
    for pin in layout["pins"].values():
        layers[pin["layer"]] = layers.get(pin["layer"], 0) + 1
    report.item("pin_layers", set(layers) <= target["pin_layers"],
                "pins by layer %s (allowed %s)" % (sorted(layers.items()), sorted(target["pin_layers"])))

    # ROUTING LAYERS
    given = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.item("routing_layers", given == (target["min_layer"], target["max_layer"]),
                "signal layers %s to %s (target %s to %s)" % (given + (target["min_layer"], target["max_layer"])))
    top_supply = max(layout["supply_layers"], key=LAYER_ORDER.index) if layout["supply_layers"] else None
    report.item("supply_layers", top_supply == target["supply_layer"],
                "supply grid up to %s (target %s)" % (top_supply, target["supply_layer"]))

    # SCAN CHAINS
    check_chains(level, layout, masters, settings, report)


def check_chains(level, layout, masters, settings, report):
    target = TARGETS[level]
    limit = int(settings.get("SCAN_CHAIN_LIMIT", "0"))
    report.item("chain_limit_setting", 0 < limit <= CHAIN_LIMIT,
                "SCAN_CHAIN_LIMIT %d (at most %d)" % (limit, CHAIN_LIMIT))

    components = layout["components"]
    pin_net = {}
    sinks = {}
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters[components[inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def is_scan_flop(inst):
        return components[inst]["master"].startswith("SDF")

    def passes(inst):
        master = components[inst]["master"]
        return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None

    def output_net(inst):
        for pin, direction in masters[components[inst]["master"]]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif passes(source):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def next_links(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI" and is_scan_flop(inst):
                    found.append((inst, pin))
                elif inst != "PIN" and passes(inst):
                    queue.append(output_net(inst))
        return found

    scan_flops = {inst for inst in components if is_scan_flop(inst)}
    chained = set()
    lengths = []
    broken = []
    mixed = []
    for chain in range(target["chains"]):
        port = "scan_in[%d]" % chain
        net = pin_net.get(port)
        if net is None:
            broken.append("%s drives nothing" % port)
            continue
        length, clocks, end = 0, set(), None
        while True:
            links = next_links(net)
            flops = [inst for inst, pin in links if inst != "PIN"]
            outs = [pin for inst, pin in links if inst == "PIN"]
            if len(flops) == 1 and flops[0] not in chained:
                chained.add(flops[0])
                length += 1
                clocks.add(clock_port(flops[0]))
                net = net_of.get((flops[0], "QN")) or net_of.get((flops[0], "Q"))
            elif not flops and outs:
                end = outs[0]
                break
            else:
                broken.append("chain %d breaks after %d flops" % (chain, length))
                break
        if end is not None and end != "scan_out[%d]" % chain:
            broken.append("chain %d ends at %s" % (chain, end))
        lengths.append(length)
        if len(clocks) != 1 or None in clocks:
            mixed.append("chain %d clocks %s" % (chain, sorted(str(clock) for clock in clocks)))

    report.item("chains_traced", not broken,
                "%d chains traced from scan_in to scan_out%s"
                % (target["chains"], (": " + "; ".join(broken[:4])) if broken else ""))
    longest = max(lengths) if lengths else 0
    report.item("chain_length", lengths and longest <= CHAIN_LIMIT,
                "longest chain %d flops, shortest %d (at most %d)"
                % (longest, min(lengths) if lengths else 0, CHAIN_LIMIT))
    report.item("chain_clocks", not mixed,
                "chains with one clock each%s" % ((": " + "; ".join(mixed[:4])) if mixed else ""))
    left = scan_flops - chained
    report.item("chain_coverage", bool(scan_flops) and not left,
                "%d of %d scan flops on a chain" % (len(chained & scan_flops), len(scan_flops)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    report = Report(options.level, read_pending(options.pending))
    try:
        for path in [options.def_file, options.config] + options.lef:
            if not Path(path).is_file():
                raise CannotRun("missing file %s" % path)
        masters = read_lef(options.lef)
        layout = read_def(options.def_file)
        settings = read_config(options.config)
        check(options.level, layout, masters, settings, report)
    except (CannotRun, KeyError, ValueError, AttributeError, IndexError) as error:
        print("ERROR    floorplan/%s: the check can't run: %s" % (options.level, error))
        return 2

    if report.failed:
        print("floorplan/%s FAIL: %s" % (options.level, ", ".join(report.failed)))
        return 1
    print("floorplan/%s PASS" % options.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
