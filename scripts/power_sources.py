#!/usr/bin/env python3
"""Write the top's supply bumps as the sign-off command's power sources.

The top's grid ends in M8 (east-west) and M9 (north-south) straps of each rail. The supply comes
in through bumps on that grid, which the sign-off command takes as feed points on the M9 straps.
Each rail's bumps form an array 40 um apart in x and y, the two rails' arrays offset by half a
pitch in x and in y, so that each 40 by 40 um tile has one bump of each; each bump stands on the
crossing of its own rail's M9 and M8 straps nearest its place in the array. A bump's pad is 16 um
wide and touches every M9 strap of its rail that lies under it along the pad's whole width, so
it feeds each such strap at eight points 2 um apart, which cover the 16 um of the contact.

The strap positions are read from the routed DEF, and the [power] table of the sign-off
configuration is written anew between its markers. Usage:

    power_sources.py --def build/flow/ete_engine/final.def --toml signoff/ete_engine.toml
"""

import argparse
import re
import sys

BEGIN = "# BEGIN POWER SOURCES (written by scripts/power_sources.py from the routed DEF; do not edit)"
END = "# END POWER SOURCES"
BUMP_PITCH = 40.0  # um between a rail's bumps, in x and in y
PAD_HALF = 8.0     # um: half the pad's width
POINT_STEP = 2.0   # um between feed points along a strap, an M9 strap's width
STRAP_HALF = 1.0   # um: half an M9 strap's width
NETS = ("VDD", "VSS")


def read_straps(path):
    """Centre lines of the M8 and M9 stripes of each supply net, and the M9 stripes' extent in y,
    in um."""
    units = 1000
    straps = {(net, layer): set() for net in NETS for layer in ("M8", "M9")}
    extent = {}
    net = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW) (M8|M9) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for layer, x0, y0, x1, y1 in pattern.findall(line):
                if net not in NETS:
                    continue
                # A vertical stripe keeps its x, a horizontal one its y.
                if layer == "M9":
                    straps[(net, layer)].add(int(x0) / units)
                    low, high = sorted((int(y0) / units, float(y1) / units))
                    old = extent.get(net, (low, high))
                    extent[net] = (min(old[0], low), max(old[1], high))
                else:
                    straps[(net, layer)].add(int(y0) / units)
    for key, values in straps.items():
        if not values:
            sys.exit("power_sources.py: no %s stripes of %s in %s" % (key[1], key[0], path))
    return {key: sorted(values) for key, values in straps.items()}, extent


def nearest_straps(straps, start, end):
    """The strap nearest each point of a BUMP_PITCH array from start to end, where one lies
    within a quarter of the pitch."""
    chosen = []
    point = start
    while point <= end + BUMP_PITCH / 4:
        nearest = min(straps, key=lambda strap: abs(strap - point))
        if abs(nearest - point) <= BUMP_PITCH / 4 and nearest not in chosen:
            chosen.append(nearest)
        point += BUMP_PITCH
    return chosen


def bumps(straps, extent):
    """Feed points of each rail: the array's columns start on the first VDD M9 strap and its
    rows on the first VDD M8 strap; VSS is offset by half a pitch in both. Each bump stands on
    the crossing of its own rail's M9 and M8 straps nearest its place in the array."""
    x0 = straps[("VDD", "M9")][0]
    y0 = straps[("VDD", "M8")][0]
    sources = {}
    for index, net in enumerate(NETS):
        offset = index * BUMP_PITCH / 2
        xs = nearest_straps(straps[(net, "M9")], x0 + offset, straps[(net, "M9")][-1])
        ys = nearest_straps(straps[(net, "M8")], y0 + offset, straps[(net, "M8")][-1])
        points = []
        for x in xs:
            # The rail's M9 straps wholly under the pad.
            under = [strap for strap in straps[(net, "M9")] if abs(strap - x) <= PAD_HALF - STRAP_HALF]
            for y in ys:
                for strap in under:
                    for step in range(int(2 * PAD_HALF / POINT_STEP)):
                        dy = -PAD_HALF + POINT_STEP / 2 + step * POINT_STEP
                        # Feed points stay on the strap: a pad at its end feeds it on one side only.
                        if extent[net][0] <= y + dy <= extent[net][1]:
                            points.append((strap, round(y + dy, 3)))
        sources[net] = points
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    sources = bumps(*read_straps(args.def_path))
    lines = [BEGIN, "[power]"]
    for net in NETS:
        lines.append("sources.%s = [" % net)
        for x, y in sources[net]:
            lines.append('  ["M9", %.3f, %.3f],' % (x, y))
        lines.append("]")
    lines.append(END)

    with open(args.toml) as handle:
        text = handle.read()
    if BEGIN in text and END in text:
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END) + len(END):]
    else:
        head, tail = text.rstrip("\n") + "\n\n", "\n"
    with open(args.toml, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    for net in NETS:
        print("%s: %d feed points" % (net, len(sources[net])))


if __name__ == "__main__":
    main()
