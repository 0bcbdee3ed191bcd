#!/usr/bin/env python3
import argparse
import json
import sys


# The report may open with the timing engine's own messages, a line each.
def read_checks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError("no checks object")
    for line in text[:start].splitlines():
        if line.strip() and not line.startswith(("[INFO ", "[WARNING ")):
            raise ValueError("unparsed line: %s" % line[:80])
    return json.loads(text[start:])["checks"]


def block_pins(check, block):
    pins = []
    for point in check.get("source_path", []):
        if point.get("instance") and point.get("cell") == block and point["pin"] not in pins:
            pins.append(point["pin"])
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", nargs="+", required=True, help="LEVEL:MODE:CORNER:CHECK:FILE")
    parser.add_argument("--block", default="ete_slice")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    summary = []
    for item in options.json:
        level, mode, corner, check_name, path = item.split(":", 4)
        try:
            checks = read_checks(path)
        except (OSError, ValueError, KeyError) as error:
            print("FAIL worst paths: %s unreadable (%s)" % (path, error))
            return 1
        if not checks:
            print("FAIL worst paths: no path in %s" % path)
            return 1
        groups = {}
        for check in checks:
            groups.setdefault(check["path_group"], []).append(check)
        for group, members in groups.items():
            members.sort(key=lambda check: check["slack"])
            if len(members) > options.count:
                print("FAIL worst paths: %d paths in group %s of %s" % (len(members), group, path))
                return 1
            crossing = 0
            for rank, check in enumerate(members, 1):
                pins = block_pins(check, options.block)
                crossing += bool(pins)
                lines.append("%s %s %s %s %s %d %.2f %s %s %s %s %s" % (
                    level, mode, corner, check_name, group.replace(" ", "_"), rank, check["slack"] * 1e12,
                    check.get("source_clock") or "-", check.get("target_clock") or "-",
                    ",".join(pins) if pins else "-", check["startpoint"], check["endpoint"]))
            summary.append("%s %s %s %s %s paths %d worst %.2f ps, %d crossing a %s pin" % (
                level, mode, corner, check_name, group.replace(" ", "_"), len(members),
                members[0]["slack"] * 1e12, crossing, options.block))

    with open(options.out, "w") as out:
        out.write("level mode corner check group rank slack_ps start_clock end_clock block_pins start end\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
