import argparse
import sys

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")


def read_cells(path):
    cells = {}
    try:
        handle = open(path)
    except OSError:
        raise SystemExit(f"FAIL no cell list {path}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8 or fields[0] != "CELL":
                raise SystemExit(f"FAIL {path}:{number}: unreadable line: {line.strip()}")
            _, name, master, kind, status, x, y, orient = fields
            cells[name.strip("{}")] = (master, kind, status, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"FAIL {path}: no cells")
    return cells


def read_lines(path, tag):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.startswith(tag)]
    except OSError:
        raise SystemExit(f"FAIL no report {path}")
    if not lines:
        raise SystemExit(f"FAIL {path} has no {tag} line")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="cell list of the start database")
    parser.add_argument("--final", required=True, help="cell list of the ECO's database")
    parser.add_argument("--timing", nargs="+", required=True, help="slack reports of the patch")
    parser.add_argument("--reset", required=True, help="reset value report")
    parser.add_argument("--reset-value", type=int, required=True)
    parser.add_argument("--max-changed", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--list", help="file for the names of every counted cell")
    arguments = parser.parse_args()

    start = read_cells(arguments.start)
    final = read_cells(arguments.final)

    def logic(cells):
        return {name: cell for name, cell in cells.items() if cell[1] not in PHYSICAL}

    start_logic = logic(start)
    final_logic = logic(final)
    added = sorted(name for name in final_logic if name not in start_logic)
    removed = sorted(name for name in start_logic if name not in final_logic)
    kept = [name for name in final_logic if name in start_logic]
    resized = sorted(name for name in kept if final_logic[name][0] != start_logic[name][0])
    moved = sorted(name for name in kept if final_logic[name][3:] != start_logic[name][3:])
    fill_removed = sum(1 for name, cell in start.items() if cell[1] in PHYSICAL and name not in final)
    fill_added = sum(1 for name, cell in final.items() if cell[1] in PHYSICAL and name not in start)
    physical_moved = sum(1 for name, cell in final.items()
                         if cell[1] in PHYSICAL and name in start and cell[3:] != start[name][3:])

    failed = []
    changed = len(added) + len(resized)
    print(f"cells added {len(added)}, resized {len(resized)}: {changed} against at most {arguments.max_changed}")
    print(f"cells moved {len(moved)} against at most {arguments.max_moved}")
    print(f"cells removed {len(removed)}")
    print(f"fillers and taps: {fill_removed} removed, {fill_added} added, {physical_moved} moved")
    if changed > arguments.max_changed:
        failed.append("added or resized")
    if len(moved) > arguments.max_moved:
        failed.append("moved")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
                for name in names:
                    handle.write(f"{label} {name} {(final_logic.get(name) or start_logic[name])[0]}\n")

    reset = read_lines(arguments.reset, "RESET")[0]
    try:
        reset_value = int(reset[2])
    except (IndexError, ValueError):
        raise SystemExit(f"FAIL unreadable reset line: {' '.join(reset)}")
    print(f"reset value of {reset[1]}: {reset_value} (specification: {arguments.reset_value})")
    if reset_value != arguments.reset_value:
        failed.append("reset value")

    for path in arguments.timing:
        for fields in read_lines(path, "SLACK"):
            check, label, slack = fields[1:4]
            try:
                value = float(slack)
            except ValueError:
                print(f"slack {check} {label}: {slack}")
                failed.append(f"{check} {label}")
                continue
            print(f"slack {check} {label}: {value:+.1f} ps, worst of {fields[4]} pins ({fields[5]} to {fields[6]})")
            if value < 0:
                failed.append(f"{check} {label}")

    if failed:
        print(f"FAIL ECO counts: {', '.join(failed)}")
        return 1
    print("PASS ECO counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
