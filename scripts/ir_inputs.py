#!/usr/bin/env python3
"""Write the inputs of the top's own static drop check (tools/ir_check.tcl).

The sign-off command's ir check feeds each slice's whole power in at the midpoint of each of the
slice's M6 supply pins (pending row ete_engine:ir). This check reads the same powers and feed
points and lets the router's own drop analysis spread each block's power over the places where
the top's grid meets its pins. It reads:

- the power of every cell of the top, from the sign-off run's power check (power/instances.tsv,
  the workload's activity at the configuration's power corner);
- the power added to each macro ([power.macro_mw] of the configuration and of the limits it
  includes), which for a slice is its own sign-off's power;
- the bumps ([power] sources of the configuration, written by scripts/power_sources.py);
- the supply of the power corner ([power] corner, TT where none is set), as the nominal voltage
  of that corner's Liberty.

It writes a file of powers (instance, watts), one of feed points for each supply net (x, y,
size in um, volts), limit.txt with the drop allowed in percent ([limits] ir_drop_pct) and
volts.txt with the supply. Usage:

    ir_inputs.py --toml signoff/ete_engine.toml --instances OUT/power/instances.tsv \
      --liberty LIB_DIR/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib --out DIR
"""

import argparse
import csv
import os
import re
import sys
import tomllib

PAD = 1.6    # um: each feed point is a square of the M9 strap's width
NETS = ("VDD", "VSS")


def read_config(path):
    """The configuration, and the macro powers and limits of it and the file it includes."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    macro_mw = {}
    limits = {}
    power = {}
    if "include" in config:
        # The included file is named from the project's folder, where make runs.
        _, macro_mw, limits, power = read_config(config["include"])
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    limits.update(config.get("limits", {}))
    power.update({key: value for key, value in config.get("power", {}).items() if key != "macro_mw"})
    return config, macro_mw, limits, power


def nominal_volts(path):
    """The nom_voltage of a Liberty file."""
    if not os.path.isfile(path):
        sys.exit("ir_inputs.py: no Liberty file %s" % path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1))
    sys.exit("ir_inputs.py: no nom_voltage in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--toml", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", required=True, help="a Liberty file, {corner} for the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config, macro_mw, limits, power = read_config(args.toml)
    if "ir_drop_pct" not in limits:
        sys.exit("ir_inputs.py: no [limits] ir_drop_pct in %s or its limits" % args.toml)
    sources = config.get("power", {}).get("sources", {})
    corner = power.get("corner", "TT")
    volts = {"VDD": nominal_volts(args.liberty.format(corner=corner)), "VSS": 0.0}
    for net in NETS:
        if not sources.get(net):
            sys.exit("ir_inputs.py: no [power] sources for %s in %s" % (net, args.toml))
    if not macro_mw:
        sys.exit("ir_inputs.py: no [power.macro_mw] in %s or its limits" % args.toml)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "limit.txt"), "w") as handle:
        handle.write("%s\n" % limits["ir_drop_pct"])
    with open(os.path.join(args.out, "volts.txt"), "w") as handle:
        handle.write("%s\n" % volts["VDD"])
    total = 0.0
    added = {name: 0 for name in macro_mw}
    with open(args.instances) as handle, open(os.path.join(args.out, "powers.txt"), "w") as powers:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit("ir_inputs.py: %s has no instance, cell and total_w columns" % args.instances)
        for row in rows:
            watts = float(row["total_w"])
            if row["cell"] in macro_mw:
                watts += macro_mw[row["cell"]] / 1000.0
                added[row["cell"]] += 1
            total += watts
            powers.write("%s %.6e\n" % (row["instance"], watts))
    for name, count in added.items():
        if count == 0:
            sys.exit("ir_inputs.py: no instance of %s, whose power [power.macro_mw] adds, in %s"
                     % (name, args.instances))
    for net in NETS:
        with open(os.path.join(args.out, "%s.sources" % net), "w") as handle:
            for layer, x, y in sources[net]:
                if layer != "M9":
                    sys.exit("ir_inputs.py: a feed point of %s lies on %s, not M9" % (net, layer))
                handle.write("%.3f, %.3f, %.1f, %.2f\n" % (x, y, PAD, volts[net]))
    print("corner %s, supply %.2f V; total power %.1f mW; %s" % (corner, volts["VDD"], total * 1000, ", ".join(
        "%d x %s + %.1f mW" % (count, name, macro_mw[name]) for name, count in added.items())))


if __name__ == "__main__":
    main()
