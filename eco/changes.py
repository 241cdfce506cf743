#!/usr/bin/env python3
# ECO change list from two synthesized netlists

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
REGISTER_CELL = re.compile(r"^sky130_fd_sc_hd__(s?df[a-z]*|edf[a-z]*)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,;=\[\]:]")


def fail(message):
    print(f"changes: {message}")
    sys.exit(1)


def tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:

    def __init__(self, path):
        self.cells = {}
        self.alias = {}
        self.read(path)
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.driver[net] = (name, pin)

    # Read cells and assignments, one net a bit
    def read(self, path):
        stream = list(tokens(path))
        i = 0
        while i < len(stream):
            word = stream[i]
            if word in ("module", "input", "output", "wire", "inout"):
                while stream[i] != ";":
                    i += 1
            elif word == "assign":
                target, source, i = stream[i + 1], stream[i + 3], i + 4
                self.alias[target] = source
            elif word == "endmodule":
                pass
            elif i + 2 < len(stream) and stream[i + 2] == "(":
                kind, name = word, stream[i + 1]
                i += 3
                pins = {}
                while stream[i] == ".":
                    pin = stream[i + 1]
                    i += 3
                    nets = []
                    while stream[i] != ")":
                        if stream[i] not in ("{", "}", ","):
                            nets.append(stream[i])
                        i += 1
                    pins[pin] = nets
                    i += 1
                    if stream[i] == ",":
                        i += 1
                self.cells[name] = (kind, pins)
                i += 1
            i += 1

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def registers(self):
        found = {}
        for name, (kind, pins) in self.cells.items():
            if REGISTER_CELL.match(kind):
                found[name.split("$")[0]] = name
        return found

    # The cells of a net's cone, down to registers, macros and ports
    def cone(self, net):
        leaves = set()
        gates = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or net in ("1'b0", "1'b1"):
                leaves.add(net if net not in self.driver else f"{self.driver[net][0]}.{self.driver[net][1]}")
                continue
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            if REGISTER_CELL.match(kind) or kind.startswith("sky130_sram"):
                leaves.add(net)
                continue
            gates.append(net)
            stack += [self.resolve(pins[p][0]) for p in pins if p not in OUTPUT_PINS and len(pins[p]) == 1]
        return leaves, gates

    # Name a leaf by its register or port, so that both netlists agree
    def leaf_name(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name.split('$')[0]}.{pin}"
        return net

    # Evaluate a net over truth tables of its leaves
    def evaluate(self, net, values, functions, mask):
        net = self.resolve(net)
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        name, pin = self.driver[net]
        kind, pins = self.cells[name]
        inputs = {p: self.evaluate(pins[p][0], values, functions, mask) for p in pins
                  if p not in OUTPUT_PINS and len(pins[p]) == 1}
        values[net] = functions.value(kind, pin, inputs, mask)
        return values[net]


class Functions:

    def __init__(self, liberty):
        self.table = {}
        cell = pin = None
        for line in open(liberty):
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if found and cell and pin:
                self.table[(cell, pin)] = found.group(1)

    def value(self, kind, pin, inputs, mask):
        # An integrated clock gate passes the clock while its enable or test enable is high
        if pin == "GCLK":
            enable = inputs["GATE"] | inputs.get("SCE", 0)
            return inputs["CLK"] & enable
        if (kind, pin) not in self.table:
            fail(f"no Liberty function for {kind}/{pin}")
        return Expression(self.table[(kind, pin)], inputs, mask).result


class Expression:

    def __init__(self, text, inputs, mask):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&|^()+*]", text)
        self.position = 0
        self.inputs = inputs
        self.mask = mask
        self.result = self.either()

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def either(self):
        value = self.exclusive()
        while self.peek() in ("|", "+"):
            self.position += 1
            value |= self.exclusive()
        return value

    def exclusive(self):
        value = self.both()
        while self.peek() == "^":
            self.position += 1
            value ^= self.both()
        return value

    def both(self):
        value = self.unary()
        while self.peek() in ("&", "*") or (self.peek() not in (None, "|", "+", "^", ")")):
            if self.peek() in ("&", "*"):
                self.position += 1
            value &= self.unary()
        return value

    def unary(self):
        item = self.peek()
        self.position += 1
        if item == "!":
            value = self.mask & ~self.unary()
        elif item == "(":
            value = self.either()
            self.position += 1
        else:
            value = self.inputs[item]
        while self.peek() == "'":
            self.position += 1
            value = self.mask & ~value
        return value


# Compare two cones exhaustively over their common leaves
def same_function(frozen, patched, old_net, new_net, functions, limit):
    old_leaves, _ = frozen.cone(old_net)
    new_leaves, _ = patched.cone(new_net)
    names = sorted({frozen.leaf_name(n) for n in old_leaves} | {patched.leaf_name(n) for n in new_leaves})
    if len(names) > limit:
        fail(f"the cone has {len(names)} leaves, more than the {limit} that are compared exhaustively")
    size = 1 << len(names)
    mask = (1 << size) - 1
    patterns = {}
    for k, name in enumerate(names):
        pattern = ((1 << (1 << k)) - 1) << (1 << k)
        length = 1 << (k + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[name] = pattern
    old_values = {n: patterns[frozen.leaf_name(n)] for n in old_leaves}
    new_values = {n: patterns[patched.leaf_name(n)] for n in new_leaves}
    old_result = frozen.evaluate(old_net, old_values, functions, mask)
    new_result = patched.evaluate(new_net, new_values, functions, mask)
    return old_result == new_result, len(names)


def reset_kind(kind, pins):
    if "SET_B" in pins and "RESET_B" in pins:
        return "both"
    if "SET_B" in pins:
        return "set"
    if "RESET_B" in pins:
        return "reset"
    return "none"


def main():
    parser = argparse.ArgumentParser(description="List the registers whose reset changes between two netlists.")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both netlists and pair their registers by name
    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)
    print(f"changes: {len(frozen.cells)} cells in {arguments.frozen}, {len(patched.cells)} in {arguments.patched}")
    old_registers = frozen.registers()
    new_registers = patched.registers()
    if not old_registers:
        fail("no registers found in the frozen netlist")
    if set(old_registers) != set(new_registers):
        gone = sorted(set(old_registers) - set(new_registers))[:5]
        added = sorted(set(new_registers) - set(old_registers))[:5]
        fail(f"the register sets differ (only frozen: {gone}, only patched: {added})")
    print(f"changes: {len(old_registers)} registers in both")

    # Compare each register's reset and the cones of its inputs
    rows = []
    functions = Functions(arguments.liberty)
    fan_in_changed = []
    for base in sorted(old_registers):
        old_name, new_name = old_registers[base], new_registers[base]
        old_kind, old_pins = frozen.cells[old_name]
        new_kind, new_pins = patched.cells[new_name]
        old_reset, new_reset = reset_kind(old_kind, old_pins), reset_kind(new_kind, new_pins)
        if old_reset == new_reset:
            continue
        pairs = [(pin, pin) for pin in sorted(old_pins) if pin in new_pins and pin not in OUTPUT_PINS]
        pairs += [(old, new) for old, new in (("RESET_B", "SET_B"), ("SET_B", "RESET_B"))
                  if old in old_pins and new in new_pins]
        for old_pin, pin in pairs:
            same, leaves = same_function(frozen, patched, old_pins[old_pin][0], new_pins[pin][0], functions, 22)
            print(f"changes: {base}/{pin} over {leaves} leaves: {'same function' if same else 'CHANGED'}")
            if not same:
                fan_in_changed.append(f"{base}/{pin}")
        rows.append((old_name, new_name, old_kind, new_kind, old_reset, new_reset))
        print(f"changes: {base} {old_reset} -> {new_reset} ({old_kind} -> {new_kind})")

    # This ECO changes resets alone, so a changed cone means the patch did more than planned
    if fan_in_changed:
        fail(f"the fan-in of {len(fan_in_changed)} inputs changed, which this ECO does not copy: {fan_in_changed[:5]}")
    if not rows:
        fail("no register changes its reset")
    with open(arguments.out, "w") as table:
        table.write("frozen\tpatched\tfrozen_cell\tpatched_cell\tfrozen_reset\tpatched_reset\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"changes: {len(rows)} registers change their reset, with the same fan-in; written to {arguments.out}")


if __name__ == "__main__":
    main()
