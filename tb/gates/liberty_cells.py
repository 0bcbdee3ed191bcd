#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Return cells as dictionaries of pins, ff, latch and statetable groups."""
    cells = []
    stack = []
    cell = None
    with open_liberty(path) as text:
        for line in text:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False}
                    cells.append(cell)
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {}
                elif cell is not None and kind in ("ff", "latch"):
                    cell[kind] = {"states": [part.strip() for part in name.split(",")]}
                elif cell is not None and kind == "statetable":
                    cell["statetable"] = True
                line = line[group.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "pin" and len(stack) == 3 and key in ("direction", "function"):
                    cell["pins"][name][key] = value
                elif kind in ("ff", "latch"):
                    cell[kind][key] = value
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


# LIBERTY EXPRESSIONS
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def tokens(expression):
    position = 0
    result = []
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError("cannot read Liberty function: " + expression)
        result.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position] == " ":
            position += 1
    return result


class Parser:
    """Liberty precedence, loosest first: or, xor, and (also by juxtaposition), not."""

    def __init__(self, expression):
        self.tokens = tokens(expression)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError("unexpected " + self.peek())
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_not()
        result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def parse_atom(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return result
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected " + str(token))
        return token


def verilog(expression):
    return Parser(expression).parse()


# MODELS
def sequential_lines(kind, group):
    state, inverse = group["states"]
    lines = ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state)]
    clear = verilog(group["clear"]) if "clear" in group else None
    preset = verilog(group["preset"]) if "preset" in group else None
    if clear:
        lines.append("  wire clear_active = %s;" % clear)
    if preset:
        lines.append("  wire preset_active = %s;" % preset)

    # Clear wins over preset. An unknown clear or preset gives an unknown state.
    overrides = []
    if clear:
        overrides += ["if (clear_active === 1'b1) %s <= 1'b0;" % state,
                      "else if (clear_active !== 1'b0) %s <= 1'bx;" % state]
    if preset:
        overrides += ["else if (preset_active === 1'b1) %s <= 1'b1;" % state,
                      "else if (preset_active !== 1'b0) %s <= 1'bx;" % state]
    if overrides:
        overrides[0] = overrides[0].removeprefix("else ")

    if kind == "ff":
        lines.append("  wire clocked = %s;" % verilog(group["clocked_on"]))
        edges = ["posedge clocked"]
        if clear:
            edges.append("posedge clear_active")
        if preset:
            edges.append("posedge preset_active")
        lines.append("  always @(%s) begin" % " or ".join(edges))
        update = "%s <= %s;" % (state, verilog(group["next_state"]))
        if overrides:
            lines += ["    " + line for line in overrides]
            lines.append("    else if (clocked) " + update)
        else:
            lines.append("    " + update)
        lines.append("  end")
    else:
        lines.append("  wire open = %s;" % verilog(group["enable"]))
        lines.append("  wire data = %s;" % verilog(group["data_in"]))
        lines.append("  always @(*) begin")
        update = "%s <= data;" % state
        if overrides:
            lines += ["    " + line for line in overrides]
            lines.append("    else if (open) " + update)
        else:
            lines.append("    if (open) " + update)
        # An unknown enable leaves the state known only where data agrees with it
        lines.append("    else if (open !== 1'b0 && %s !== data) %s <= 1'bx;" % (state, state))
        lines.append("  end")
    return lines


def module(cell):
    pins = sorted(pin for pin in cell["pins"] if cell["pins"][pin].get("direction") != "internal")
    lines = ["module %s (%s);" % (cell["name"], ", ".join(pins))]
    for pin in pins:
        direction = cell["pins"][pin].get("direction", "input")
        lines.append("  %s %s;" % ("output" if direction == "output" else "input", pin))
    for kind in ("ff", "latch"):
        if cell[kind]:
            lines += sequential_lines(kind, cell[kind])
    for pin in pins:
        function = cell["pins"][pin].get("function")
        if cell["pins"][pin].get("direction") == "output" and function:
            lines.append("  assign %s = %s;" % (pin, verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate(cell, model):
    """Every size and threshold of the kit's clock gate takes the project's own model."""
    lines = ["module %s (CLK, ENA, SE, GCLK);" % cell["name"],
             "  input CLK;", "  input ENA;", "  input SE;", "  output GCLK;",
             "  %s gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));" % model,
             "endmodule"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write a zero-delay Verilog model of every cell in Liberty files.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a cell modelled elsewhere")
    parser.add_argument("--clock-gate", help="the model that every clock gate cell instantiates")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    written = set()
    skipped = []
    with open(arguments.out, "w") as out:
        out.write("// Generated by tb/gates/liberty_cells.py from the kit's Liberty files.\n")
        for path in arguments.liberty:
            for cell in read_cells(path):
                name = cell["name"]
                if name in written or name in arguments.skip:
                    continue
                # Clock gates are given by a state table, which is modelled by hand
                if cell["statetable"]:
                    if arguments.clock_gate and set(cell["pins"]) - {"IQ"} == {"CLK", "ENA", "SE", "GCLK"}:
                        out.write(clock_gate(cell, arguments.clock_gate) + "\n\n")
                        written.add(name)
                    else:
                        skipped.append(name)
                    continue
                out.write(module(cell) + "\n\n")
                written.add(name)
    print("%d cells written" % len(written))
    if skipped:
        print("no model for %d cells: %s" % (len(skipped), " ".join(skipped)))


if __name__ == "__main__":
    sys.exit(main())
