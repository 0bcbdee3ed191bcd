#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import os
import re
import sys

# Stages in flow order, and the steps whose cells first appear in each
STAGE_STEPS = {
    "1_synth": "synthesis",
    "2_floorplan": "floorplan repair",
    "3_1_place_gp_skip_io": "slice port cells",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "3_place": "setup repair after placement",
    "4_cts": "clock tree step",
    "5_1_grt": "repair after global route",
    "5_2_route": "detailed route",
    "5_route": "routed repair and clock ECO",
    "6_final": "finish",
}

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL cell-breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# DUMPS
def read_dump(path, kinds):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("database ") or lines[-1] != "end":
        raise InputError(f"{path} is incomplete (no database line or no end line)")
    records = collections.defaultdict(list)
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split(" ")
        if fields[0] not in kinds or len(fields) < kinds[fields[0]]:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        records[fields[0]].append(fields[1:])
    return records


def read_stage(path):
    records = read_dump(path, {"cell": 4})
    return {name: (master, kind) for name, master, kind in records["cell"]}


class Design:
    def __init__(self, path):
        records = read_dump(path, {"inst": 6, "net": 4, "delay": 3, "clock": 4, "slack": 3})
        self.master = {}
        self.place = {}
        self.area = {}
        for name, master, x, y, area in records["inst"]:
            self.master[name] = master
            self.place[name] = (float(x), float(y))
            self.area[name] = float(area)
        self.net_length = {}
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for fields in records["net"]:
            net, _, length = fields[:3]
            self.net_length[net] = float(length)
            self.loads[net] = []
            for pin in fields[3:]:
                where, _, direction = pin.rpartition(":")
                self.pin_net[where] = net
                # A port drives its net when it is an input.
                if (direction == "O") != where.startswith("/"):
                    self.driver[net] = where
                else:
                    self.loads[net].append(where)
        self.delay = {name: float(value) for name, value in records["delay"]}
        self.clock = {(name, pin): float(value) for name, pin, value in records["clock"]}
        self.slack = {pin: float(value) for pin, value in records["slack"]}

    def clock_at(self, pin):
        """Clock arrival of the register or memory that a pin belongs to, or None."""
        inst, term = split_pin(pin)
        for clock_pin in ("CLK", "clk", "wclk" if term.startswith("w") else "rclk", "rclk", "wclk"):
            if (inst, clock_pin) in self.clock:
                return self.clock[(inst, clock_pin)]
        return None

    def is_block(self, inst):
        master = self.master.get(inst, "")
        return master == "ete_slice" or master.startswith("fake")


def split_pin(pin):
    inst, _, term = pin.rpartition("/")
    return inst, term


def plain(name):
    return name.replace("\\", "")


# CLASSES
def synthesized_kind(master):
    if FLOP.match(master):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic"


def classify(name, master, stage, synthesized):
    """Class and step of a final cell, from its name, master and the stage that added it."""
    step = STAGE_STEPS[stage]
    if master.startswith("TIE"):
        return "tie cells", step
    if name.startswith("clkbuf_memory_"):
        return "clock: memory clock copies", step
    if "_clock_delay" in name:
        return "clock: slice clock delay (clock balance)", step
    if name.startswith("clkbuf_eco_"):
        return "clock: clock ECO chains", step
    if name.startswith(("clkbuf_", "clkload")):
        return "clock: tree buffers", step
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers", step
    if name.startswith("slice_port_buffer_"):
        return "port buffers: slice outputs", step
    if name.startswith("output_buffer_"):
        return "port buffers: outputs after the tree", step
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers: ports", step
    if re.fullmatch(r"load_slew\d+", name):
        return "limit repair: slew, load and fanout", step
    if re.fullmatch(r"max_length\d+", name):
        return "limit repair: wire length", step
    if re.fullmatch(r"rebuffer\d+", name):
        if stage == "3_3_place_gp":
            return "timing-driven placement buffers", step
        return "setup repair: buffers", step
    if re.fullmatch(r"remap\d+", name):
        return "setup repair: rebuilt logic", step
    if name in synthesized:
        return f"synthesized {synthesized_kind(synthesized[name])}", step
    return None, step


# TRACING
def downstream(design, inst, repeaters):
    """Repeaters and end pins below a repeater's output, through repeaters."""
    below = []
    ends = []
    nets = []
    stack = [inst]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        below.append(current)
        net = design.pin_net.get(f"{current}/Y")
        if net is None:
            continue
        nets.append(net)
        for load in design.loads.get(net, []):
            load_inst, _ = split_pin(load)
            if load_inst in repeaters:
                stack.append(load_inst)
            else:
                ends.append(load)
    return below, ends, nets


# STRIP BUSES OF THE TOP
# Each repeater is judged by the first driver above it that is no repeater, the end pins below
# it and the names of the nets between.
def end_tag(design, pin):
    inst, term = split_pin(pin)
    name = plain(inst)
    if term == "SI" or "scan" in term or "scan" in name:
        return "scan"
    if not inst:
        return "port"
    if name.startswith("u_slice_"):
        return "slice"
    if design.is_block(inst):
        return "memory"
    if re.search(r"u_port\.lk_", name):
        return "lookup register"
    return "logic"


def net_tag(net):
    found = re.match(r"(response|writeback|request)_", plain(net))
    return {found.group(1)} if found else set()


def top_bus(root, ends, tags):
    root_name = plain(root) if root else ""
    if "scan" in root_name or ends == {"scan"}:
        return "scan"
    if root_name.startswith("u_slice_"):
        return "slice outputs"
    if "response" in tags or re.search(r"u_port\.ro_(data|hot|valid|kind|meta)_q", root_name):
        return "response"
    if "writeback" in tags or "writeback_bus_" in root_name:
        return "write-back"
    if "request" in tags or "request_bus_" in root_name:
        return "request"
    if root_name.startswith("u_router.delta_"):
        return "delta"
    if root_name.startswith("u_fill.fill_"):
        return "fill"
    if "lookup register" in ends:
        return "lookup"
    if "slice" in ends:
        return "slice inputs"
    if root_name.startswith("/") or "port" in ends:
        return "engine ports"
    if "memory" in ends or re.search(r"u_macro/", root_name):
        return "memory pins"
    return "local logic"


def slice_path(root, ends, tags):
    root_name = plain(root) if root else ""
    if "scan" in root_name or ends == {"scan"}:
        return "scan"
    if root_name.startswith("/"):
        return "input ports"
    if "port" in ends:
        return "output ports"
    if "memory" in ends or re.search(r"u_macro/|/(rd_out|rdata)", root_name):
        return "memory pins"
    return "local logic"


def summarize(design, repeaters):
    """End tags and net tags below each repeater, net tags above it, and its root driver."""
    sys.setrecursionlimit(1000000)
    below = {}
    above = {}
    roots = {}

    def down(inst):
        if inst in below:
            return below[inst]
        below[inst] = (set(), set())
        ends, tags = set(), set()
        net = design.pin_net.get(f"{inst}/Y")
        if net is not None:
            tags |= net_tag(net)
            for load in design.loads.get(net, []):
                load_inst, _ = split_pin(load)
                if load_inst in repeaters:
                    more_ends, more_tags = down(load_inst)
                    ends |= more_ends
                    tags |= more_tags
                else:
                    ends.add(end_tag(design, load))
        below[inst] = (ends, tags)
        return below[inst]

    def up(inst):
        if inst in above:
            return above[inst]
        above[inst] = set()
        roots[inst] = None
        net = design.pin_net.get(f"{inst}/A")
        tags = set()
        if net is not None:
            tags |= net_tag(net)
            driver = design.driver.get(net)
            if driver is not None:
                driver_inst, _ = split_pin(driver)
                if driver_inst in repeaters:
                    tags |= up(driver_inst)
                    roots[inst] = roots[driver_inst]
                else:
                    roots[inst] = driver
        above[inst] = tags
        return tags

    for inst in repeaters:
        down(inst)
        up(inst)
    return below, above, roots


# LIBERTY
def liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise InputError(f"no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    capacitance = re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([0-9.]+);", body, re.S)
    rise = re.search(r"cell_rise \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
    if not capacitance or not rise:
        raise InputError(f"no input capacitance or rise table for {cell} in {path}")
    slews = [float(v) for v in rise.group(1).split(",")]
    loads = [float(v) for v in rise.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", rise.group(3))]
    return float(capacitance.group(1)), slews, loads, rows


def drive_figures(path, cell, slew):
    """Input capacitance, drive resistance (kohm) and intrinsic delay (ps) at one input slew."""
    capacitance, slews, loads, rows = liberty_cell(path, cell)
    row = min(range(len(slews)), key=lambda i: abs(slews[i] - slew))
    values = rows[row]
    resistance = (values[3] - values[1]) / (loads[3] - loads[1])
    intrinsic = values[1] - resistance * loads[1]
    return capacitance, resistance, intrinsic, slews[row]


def delay_at(path, cell, slew, load):
    _, slews, loads, rows = liberty_cell(path, cell)
    row = min(range(len(slews)), key=lambda i: abs(slews[i] - slew))
    values = rows[row]
    for i in range(len(loads) - 1):
        if load <= loads[i + 1] or i == len(loads) - 2:
            share = (load - loads[i]) / (loads[i + 1] - loads[i])
            return values[i] + share * (values[i + 1] - values[i])


def liberty_cell_path(folder, cell, corner):
    vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
    return f"{folder}/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"


def optimal_spacing(path, cell, layer):
    capacitance, resistance, intrinsic, _ = drive_figures(path, cell, 20.0)
    r, c = layer
    return math.sqrt(2 * resistance * (capacitance + intrinsic / resistance) / (r * c))


def layer_rc(path):
    layers = {}
    for line in open(path):
        found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not layers:
        raise InputError(f"no set_layer_rc lines in {path}")
    return layers


# CLOCK BALANCE REPORTS
def moved_registers(balance, enables):
    moved = set()
    delayed = {}
    if balance:
        for number, line in enumerate(open(balance), 1):
            line = line.rstrip("\n")
            found = re.match(r"\s+(\S+) at [-0-9.]+ ps moved to (\S+), driven at [-0-9.]+ ps$", line)
            slice_line = re.match(r"\s+(\d+) buffers: clock pin at", line)
            if found:
                moved.add(found.group(1))
            elif re.match(r"(u_slice_\d+): clock pin at", line):
                current = line.split(":")[0]
            elif slice_line:
                delayed[current] = int(slice_line.group(1))
            elif re.match(r"(test_mode nets repaired|\w+: \d+ port registers, mean arrival|\s+a buffer more gave|\s+\S+ at [-0-9.]+ ps: no net above)", line):
                continue
            else:
                raise InputError(f"{balance}:{number}: unparsed line: {line}")
    if enables:
        for number, line in enumerate(open(enables), 1):
            line = line.rstrip("\n")
            if not line:
                continue
            found = re.match(r"(\S+) [-0-9.]+ ps$", line)
            if not found:
                raise InputError(f"{enables}:{number}: unparsed line: {line}")
            moved.add(found.group(1))
    return moved, delayed


# BREAKDOWN OF ONE LEVEL
def breakdown(level, stage_paths, final_path, balance, enables, liberty, rc_layers, out):
    stages = list(stage_paths)
    cells = {stage: read_stage(path) for stage, path in stage_paths.items()}
    design = Design(final_path)
    synthesized = {n: m for n, (m, k) in cells["1_synth"].items() if k != "BLOCK"}
    final = {n: m for n, (m, k) in cells["6_final"].items() if k != "BLOCK"}
    if set(final) != {n for n in design.master if not design.is_block(n)}:
        raise InputError("the final stage's cell list and the routed design's instances differ")

    # Stage that added each final cell: the first of the unbroken run of stages that hold it
    added = {}
    for name in final:
        first = len(stages) - 1
        while first > 0 and name in cells[stages[first - 1]]:
            first -= 1
        added[name] = stages[first]

    classes = {}
    for name, master in final.items():
        kind, step = classify(name, master, added[name], synthesized)
        if kind is None:
            raise InputError(f"cell {name} ({master}), added at {added[name]}, matches no class")
        classes[name] = (kind, step)

    # Tree buffers on the way from the root to a slice's clock pin form the slices' branch
    branch = set()
    for name, master in design.master.items():
        if master == "ete_slice":
            net = design.pin_net.get(f"{name}/clk")
            while net in design.driver:
                inst, _ = split_pin(design.driver[net])
                if inst not in classes or not classes[inst][0].startswith("clock:"):
                    break
                if classes[inst][0] == "clock: tree buffers":
                    branch.add(inst)
                net = design.pin_net.get(f"{inst}/A")
    for name in branch:
        classes[name] = ("clock: tree buffers, slice branch", classes[name][1])

    total = len(final)
    total_area = sum(design.area[n] for n in final)
    lines = []
    lines.append(f"{level}: {total} placed cells, {total_area:.1f} um2 of cell area; "
                 f"{len(synthesized)} cells synthesized, {len(set(synthesized) & set(final))} of them placed")
    lines.append("")
    lines.append(f"{'class':46} {'step that added them':30} {'count':>8} {'share':>7} {'area um2':>10}")
    rows = collections.Counter()
    areas = collections.Counter()
    for name, (kind, step) in classes.items():
        rows[(kind, step)] += 1
        areas[(kind, step)] += design.area[name]
    order = {stage: i for i, stage in enumerate(STAGE_STEPS.values())}
    for (kind, step), count in sorted(rows.items(), key=lambda item: (-item[1],)):
        lines.append(f"{kind:46} {step:30} {count:8d} {100.0 * count / total:6.1f}% {areas[(kind, step)]:10.1f}")
    lines.append("")

    # By class, all steps together
    lines.append(f"{'class, all steps':46} {'':30} {'count':>8} {'share':>7} {'area um2':>10}")
    by_class = collections.Counter()
    class_area = collections.Counter()
    for name, (kind, step) in classes.items():
        by_class[kind] += 1
        class_area[kind] += design.area[name]
    for kind, count in by_class.most_common():
        lines.append(f"{kind:46} {'':30} {count:8d} {100.0 * count / total:6.1f}% {class_area[kind]:10.1f}")
    lines.append("")

    # Cells added and removed at each stage, and cells resized
    lines.append(f"{'stage':24} {'cells':>8} {'added':>8} {'removed':>8} {'resized':>8}")
    previous = None
    for stage in stages:
        current = {n: m for n, (m, k) in cells[stage].items() if k != "BLOCK"}
        if previous is None:
            lines.append(f"{stage:24} {len(current):8d}")
        else:
            new = sum(1 for n in current if n not in previous)
            gone = sum(1 for n in previous if n not in current)
            resized = sum(1 for n in current if n in previous and previous[n] != current[n])
            lines.append(f"{stage:24} {len(current):8d} {new:8d} {gone:8d} {resized:8d}")
        previous = current
    resized_since = sum(1 for n in final if n in synthesized and synthesized[n] != final[n])
    lines.append(f"synthesized cells placed with another master than synthesis gave: {resized_since}")
    lines.append("")

    # REPEATERS BY BUS OR PATH
    repeaters = {n for n, m in final.items() if REPEATER.match(m) and not classes[n][0].startswith("clock:")}
    below, above, roots = summarize(design, repeaters)
    repeater_path = {}
    for name in repeaters:
        ends, tags = below[name]
        tags = tags | above[name]
        if level == "ete_engine":
            repeater_path[name] = top_bus(roots[name], ends, tags)
        else:
            repeater_path[name] = slice_path(roots[name], ends, tags)

    # Trees: the repeaters under one driver, counted for the path that most of them serve
    trees = collections.defaultdict(list)
    for name in repeaters:
        trees[roots[name] or f"undriven {name}"].append(name)
    reference_cell, reference_layer = "BUFx4f_ASAP7_75t_SL", "M4"
    reference = optimal_spacing(liberty_cell_path(liberty, reference_cell, "SS"), reference_cell,
                                layer_rc(rc_layers)[reference_layer])
    bus_count = collections.Counter()
    bus_kind = collections.defaultdict(collections.Counter)
    bus_area = collections.Counter()
    bus_trees = collections.Counter()
    bus_wire = collections.Counter()
    bus_span = collections.Counter()
    bus_needed = collections.Counter()
    for root, members in trees.items():
        path = collections.Counter(repeater_path[n] for n in members).most_common(1)[0][0]
        nets = {design.pin_net.get(f"{n}/Y") for n in members} | {design.pin_net.get(f"{n}/A") for n in members}
        nets.discard(None)
        wire = sum(design.net_length.get(n, 0.0) for n in nets)
        pins = [p for n in nets for p in design.loads.get(n, []) if split_pin(p)[0] not in repeaters]
        points = [design.place[split_pin(p)[0]] for p in pins + ([root] if root in design.pin_net else [])
                  if split_pin(p)[0] in design.place and not design.is_block(split_pin(p)[0])]
        points += [design.place[n] for n in members]
        span = (max(x for x, y in points) - min(x for x, y in points) + max(y for x, y in points)
                - min(y for x, y in points))
        bus_trees[path] += 1
        bus_wire[path] += wire
        bus_span[path] += span
        bus_needed[path] += int(wire // reference)
    bus_added = collections.Counter()
    for name, path in repeater_path.items():
        if not classes[name][0].startswith("synthesized"):
            bus_added[path] += 1
        bus_count[path] += 1
        bus_area[path] += design.area[name]
        bus_kind[path][classes[name][0]] += 1
    label = "strip bus or path" if level == "ete_engine" else "path"
    lines.append(f"Repeaters (buffers and inverters outside the clock tree) by {label}. A tree is the repeaters")
    lines.append("under one driver; wire is the routed length of the tree's nets, span the mean half-perimeter")
    lines.append("of its pins and repeaters, um/rep the wire over the repeaters, and optimal the repeaters that")
    lines.append(f"a delay-optimal spacing of {reference:.0f} um ({reference_cell} on {reference_layer}) would put on the same wire.")
    lines.append("Added counts the repeaters that the flow added, without those from synthesis.")
    lines.append(f"{label:18} {'repeaters':>9} {'added':>7} {'area um2':>9} {'trees':>7} {'per tree':>8} {'span um':>8} {'um/rep':>7} {'optimal':>7}  by class")
    for path, count in bus_count.most_common():
        kinds = ", ".join(f"{k.replace('setup repair: ', 'setup ').replace('limit repair: ', '')} {v}"
                          for k, v in bus_kind[path].most_common(4))
        tree_count = max(bus_trees[path], 1)
        lines.append(f"{path:18} {count:9d} {bus_added[path]:7d} {bus_area[path]:9.1f} {bus_trees[path]:7d} {count / tree_count:8.2f} "
                     f"{bus_span[path] / tree_count:8.1f} {bus_wire[path] / count:7.1f} {bus_needed[path]:7d}  {kinds}")
    undriven = sum(1 for n in repeaters if roots[n] is None)
    lines.append(f"repeaters placed: {len(repeaters)}, traced: {len(repeater_path)}, with no driver above them: {undriven}")
    lines.append("")

    # HOLD BUFFERS
    # Skew is the capture clock's arrival less the launch clock's, at the fast corner.
    moved, delayed = moved_registers(balance, enables)
    holds = [n for n, (k, s) in classes.items() if k == "hold buffers"]
    hold_set = set(holds)
    kinds = collections.Counter()
    kind_delay = collections.Counter()
    kind_steps = collections.defaultdict(collections.Counter)
    kind_skew = collections.defaultdict(list)
    for name in holds:
        root = roots[name]
        _, ends, _ = downstream(design, name, repeaters)
        root_inst = split_pin(root)[0] if root else ""
        end_insts = [split_pin(e)[0] for e in ends]
        if ends and all(e.endswith("/SI") or "scan" in e for e in ends):
            kind = "shift: scan hops"
        elif root_inst in moved or any(i in moved for i in end_insts):
            kind = "functional: launch or capture moved by the clock balance"
        elif any(i.startswith("u_slice_") for i in end_insts):
            slice_name = next(i for i in end_insts if i.startswith("u_slice_"))
            kind = f"functional: into a slice with {delayed.get(slice_name, 0)} clock delay buffers"
        elif root_inst.startswith("u_slice_"):
            kind = "functional: out of slice pins"
        elif root and root.startswith("/"):
            kind = f"functional: from input ports ({plain(root)[1:4]}*)"
        elif any(e.startswith("/") for e in ends):
            kind = "functional: to output ports"
        elif design.is_block(root_inst) or any(design.is_block(i) for i in end_insts):
            masters = sorted({design.master[i] for i in [root_inst] + end_insts if design.is_block(i)})
            kind = f"functional: memory pins ({', '.join(masters)})"
        else:
            kind = "functional: register to register"
        kinds[kind] += 1
        kind_delay[kind] += design.delay.get(name, 0.0)
        kind_steps[kind][classes[name][1]] += 1
        launch = design.clock_at(root) if root else None
        captures = [design.clock_at(e) for e in ends]
        captures = [c for c in captures if c is not None]
        if launch is not None and captures:
            kind_skew[kind].append(max(captures) - launch)

    # Chains: runs of hold buffers in series, from the one whose input comes from no hold buffer
    chain_lengths = collections.Counter()
    chain_delays = []
    chain_needs = []
    for name in holds:
        net = design.pin_net.get(f"{name}/A")
        source = split_pin(design.driver.get(net, "/"))[0]
        if source in hold_set:
            continue
        length = 1
        delay = design.delay.get(name, 0.0)
        current = name
        while True:
            out_net = design.pin_net.get(f"{current}/Y")
            next_holds = [split_pin(p)[0] for p in design.loads.get(out_net, []) if split_pin(p)[0] in hold_set]
            if len(next_holds) != 1:
                break
            current = next_holds[0]
            length += 1
            delay += design.delay.get(current, 0.0)
        chain_lengths[length] += 1
        chain_delays.append(delay)
        out_net = design.pin_net.get(f"{current}/Y")
        slacks = [design.slack[p] for p in design.loads.get(out_net, []) if p in design.slack]
        if slacks:
            # What the path lacked without the chain, taking the chain's delay as all it adds
            chain_needs.append((length, delay, delay - min(slacks)))
    hold_masters = collections.Counter(final[n] for n in holds)
    missing = sum(1 for n in holds if n not in design.delay)
    lines.append("Hold buffers by mode and path kind, with the sum of their delays at FF (mean of rise and fall,")
    lines.append("from the flow's extracted parasitics and its own constraints, scan enable free):")
    lines.append("Skew is the capture clock's arrival less the launch clock's (mean over buffers with both ends")
    lines.append("clocked), and skewed the buffers on paths whose skew is over 20 ps.")
    lines.append(f"{'mode: path kind':62} {'count':>7} {'delay ps':>9} {'skew ps':>8} {'skewed':>7}  steps")
    for kind, count in kinds.most_common():
        steps = ", ".join(f"{s} {c}" for s, c in kind_steps[kind].most_common())
        skews = kind_skew[kind]
        mean = sum(skews) / len(skews) if skews else float("nan")
        skewed = sum(1 for v in skews if v > 20.0)
        lines.append(f"{kind:62} {count:7d} {kind_delay[kind]:9.0f} {mean:8.1f} {skewed:7d}  {steps}")
    lines.append(f"{'all hold buffers':62} {len(holds):7d} {sum(kind_delay.values()):9.0f}")
    if missing:
        lines.append(f"hold buffers with no timed input (no delay counted): {missing}")
    lines.append("masters: " + ", ".join(f"{m} {c}" for m, c in hold_masters.most_common()))
    lines.append("chains of hold buffers in series, by length: " +
                 ", ".join(f"{k}: {v}" for k, v in sorted(chain_lengths.items())))
    if chain_delays:
        chain_delays.sort()
        lines.append(f"chain delay at FF: median {chain_delays[len(chain_delays) // 2]:.1f} ps, "
                     f"90th percentile {chain_delays[int(0.9 * len(chain_delays))]:.1f} ps, "
                     f"largest {chain_delays[-1]:.1f} ps, over {len(chain_delays)} chains")
    if chain_needs:
        hb4 = delay_at(liberty_cell_path(liberty, "HB4xp67_ASAP7_75t_R", "FF"), "HB4xp67_ASAP7_75t_R", 20.0, 1.5)
        hb1 = delay_at(liberty_cell_path(liberty, "HB1xp67_ASAP7_75t_R", "FF"), "HB1xp67_ASAP7_75t_R", 20.0, 1.5)
        needs = sorted(n for _, _, n in chain_needs)
        lines.append(f"hold slack at the chain ends (FF): the chains lacked, without their delay, a median of "
                     f"{needs[len(needs) // 2]:.1f} ps and a 90th percentile of {needs[int(0.9 * len(needs))]:.1f} ps")
        single = [c for c in chain_needs if c[0] >= 2 and c[2] <= hb4]
        lines.append(f"chains of two or more buffers whose need one HB4xp67 ({hb4:.1f} ps at FF) covers: {len(single)}, "
                     f"holding {sum(c[0] for c in single)} buffers")
        lines.append(f"chains whose need is under an HB1xp67 ({hb1:.1f} ps) or below zero: "
                     f"{sum(1 for c in chain_needs if c[2] <= hb1)} of {len(chain_needs)}")
    lines.append("")

    # REPEATER SPACING
    common = collections.Counter(final[n] for n, p in repeater_path.items())
    lines.append("Repeater masters: " + ", ".join(f"{m} {c}" for m, c in common.most_common(8)))
    lines.append("")
    out.write("\n".join(lines) + "\n")


def spacing(liberty_ss, liberty_ff, rc_path, out):
    """Delay-optimal repeater spacing of the strip layers for a few drivers, from the Liberty and
    the platform's layer values."""
    layers = layer_rc(rc_path)
    lines = ["Delay-optimal repeater spacing, L = sqrt(2 R (Cin + Cp) / (r c)), from the SS Liberty at 20 ps",
             "input slew (R the slope of delay over load, Cp the intercept over R) and the platform's",
             "layer resistance and capacitance:"]
    lines.append(f"{'driver':22} {'Cin fF':>7} {'R kohm':>7} {'Cp fF':>6}  " +
                 "  ".join(f"{layer:>6}" for layer in ("M2", "M4", "M6")) + "   um")
    for cell, path in liberty_ss:
        capacitance, resistance, intrinsic, _ = drive_figures(path, cell, 20.0)
        parasitic = intrinsic / resistance
        values = [optimal_spacing(path, cell, layers[layer]) for layer in ("M2", "M4", "M6")]
        lines.append(f"{cell:22} {capacitance:7.3f} {resistance:7.3f} {parasitic:6.2f}  " +
                     "  ".join(f"{v:6.0f}" for v in values))
    r4, c4 = layers["M4"]
    lines.append(f"M4: r = {1000 * r4:.1f} ohm/um, c = {c4:.3f} fF/um; M6: r = {1000 * layers['M6'][0]:.1f} ohm/um, "
                 f"c = {layers['M6'][1]:.3f} fF/um")
    lines.append("")
    lines.append("Delay at FF, 20 ps input slew, 1.5 fF load (one buffer input and a few um of wire):")
    for cell, path in liberty_ff:
        lines.append(f"  {cell:22} {delay_at(path, cell, 20.0, 1.5):6.1f} ps")
    lines.append("")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL:DIR, DIR holding STAGE.cells and final.txt")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--reports", action="append", default=[], help="LEVEL:DIR of the flow's reports")
    parser.add_argument("--liberty", required=True, help="folder of the platform's NLDM Liberty")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = dict(entry.split(":", 1) for entry in args.reports)
    inv_ss = f"{args.liberty}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    inv_ss_slvt = f"{args.liberty}/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
    inv_ff = f"{args.liberty}/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"
    try:
        with open(args.out + ".part", "w") as out:
            spacing([("BUFx2_ASAP7_75t_R", inv_ss), ("BUFx4_ASAP7_75t_R", inv_ss),
                     ("BUFx4f_ASAP7_75t_SL", inv_ss_slvt), ("BUFx8_ASAP7_75t_SL", inv_ss_slvt),
                     ("BUFx12f_ASAP7_75t_SL", inv_ss_slvt)],
                    [(c, inv_ff) for c in ("BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R",
                                           "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R")],
                    args.rc, out)
            for entry in args.level:
                level, folder = entry.split(":", 1)
                stage_paths = {stage: f"{folder}/{stage}.cells" for stage in args.stages.split()}
                report_dir = reports.get(level)
                balance = f"{report_dir}/clock_balance.txt" if level == "ete_engine" else None
                enables = f"{report_dir}/gate_enable_skew.txt" if level == "ete_engine" else None
                breakdown(level, stage_paths, f"{folder}/final.txt", balance, enables, args.liberty, args.rc, out)
    except (InputError, OSError) as error:
        if os.path.exists(args.out + ".part"):
            os.remove(args.out + ".part")
        fail(str(error))
    os.replace(args.out + ".part", args.out)
    print(f"PASS cell-breakdown: {args.out}")


if __name__ == "__main__":
    main()
