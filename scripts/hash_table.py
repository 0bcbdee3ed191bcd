import argparse
import re

HASHES = (
    ("HASH_SLICE", "slice select"),
    ("HASH_SET", "set"),
    ("HASH_SKETCH", "sketch index"),
)


def read_constants(path, name):
    with open(path) as handle:
        text = handle.read()

    # Declaration with its sizes, then the assignment pattern up to the semicolon
    match = re.search(r"localparam\s+logic\s*\[47:0\]\s*" + name + r"\s*((?:\[\d+\]\s*)+)=\s*'\{(.*?)\};", text, re.S)
    if not match:
        raise SystemExit(f"FAIL {path}: no {name}")
    sizes = [int(size) for size in re.findall(r"\[(\d+)\]", match.group(1))]
    values = [int(value.replace("_", ""), 16) for value in re.findall(r"48'h([0-9a-fA-F_]+)", match.group(2))]

    expected = 1
    for size in sizes:
        expected *= size
    if len(values) != expected:
        raise SystemExit(f"FAIL {path}: {name} has {len(values)} constants, its sizes {sizes} give {expected}")

    # The arrays are declared [N], so element 0 comes first in the pattern
    if len(sizes) == 1:
        return [values]
    width = sizes[1]
    return [values[row * width:(row + 1) * width] for row in range(sizes[0])]


def hex48(value):
    digits = f"{value:012x}"
    return f"``0x{digits[0:4]}_{digits[4:8]}_{digits[8:12]}``"


def main():
    parser = argparse.ArgumentParser(description="Hash constants of ete_pkg as a reStructuredText table")
    parser.add_argument("package", help="rtl/common/ete_pkg.sv")
    arguments = parser.parse_args()

    columns = []
    for name, label in HASHES:
        rows = read_constants(arguments.package, name)
        if len(rows) == 1:
            columns.append((label, rows[0]))
        else:
            for row, constants in enumerate(rows):
                columns.append((f"{label} {row}", constants))

    depth = max(len(constants) for _, constants in columns)
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - bit"]
    lines += [f"     - {label}" for label, _ in columns]
    for bit in range(depth):
        lines.append(f"   * - {bit}")
        for _, constants in columns:
            lines.append(f"     - {hex48(constants[bit])}" if bit < len(constants) else "     -")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
