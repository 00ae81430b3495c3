#!/usr/bin/env python3
# ===========================================================================
# scan_d_proof.py  Scan flip-flops ignore the input that SE deselects
# ===========================================================================

import argparse
import itertools
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CORNER   = re.compile(r"_(SS|FF|TT)_")


# ===========================================================================
# Liberty boolean expressions
# ===========================================================================

# Grammar of the Liberty function syntax: "+" or "|" is OR, "*", "&" or a
# space is AND, "^" is XOR, "!" before or "'" after an operand is NOT
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\()|(\))|([+|])|([*&])|(\^)|(!)|('))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot parse {text!r} at {text[position:]!r}")
        kinds = ["name", "constant", "(", ")", "or", "and", "xor", "not", "postnot"]
        kind = kinds[match.lastindex - 1]
        tokens.append((kind, match.group(match.lastindex)))
        position = match.end()
    return tokens


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing tokens in {text!r}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() == "or":
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "xor":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    # Juxtaposed operands are ANDed, as in "A B"
    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("and", "name", "constant", "(", "not"):
            if self.peek() == "and":
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "not":
            self.take()
            return ("not", self.parse_unary())
        node = self.parse_operand()
        while self.peek() == "postnot":
            self.take()
            node = ("not", node)
        return node

    def parse_operand(self):
        kind = self.peek()
        if kind == "(":
            self.take()
            node = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
            self.take()
            return node
        if kind == "name":
            return ("name", self.take()[1])
        if kind == "constant":
            return ("constant", int(self.take()[1]))
        raise ValueError(f"operand expected in {self.text!r}")

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, inputs, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return inputs[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return 1 - self.value(inputs, node[1])
        left, right = self.value(inputs, node[1]), self.value(inputs, node[2])
        return {"or": left | right, "and": left & right, "xor": left ^ right}[kind]


# ===========================================================================
# Liberty cells
# ===========================================================================

def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


# {cell: (pins, [(state names, next_state text)])} of one Liberty file
def read_cells(path, wanted):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = text[match.end() - 1:group_end(text, match.end() - 1) + 1]
        pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", body))
        flops = []
        for flop in re.finditer(r"\bff\s*\(([^)]*)\)\s*\{", body):
            flop_body = body[flop.end() - 1:group_end(body, flop.end() - 1) + 1]
            next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", flop_body)
            flops.append((flop.group(1).strip(), next_state.group(1) if next_state else None))
        cells[name] = (pins, flops)
    return cells


# ===========================================================================
# Proof for one cell
# ===========================================================================

# Input that each SE value deselects
DESELECTED = (("D", 1), ("SI", 0))


# Returns (passed, detail): next_state with SE at the given value must be
# the same for both values of the deselected pin in every state of the other
# inputs, and must follow the selected pin
def prove(next_state_text, pins, deselected, enable):
    selected = "SI" if deselected == "D" else "D"
    expression = Expression(next_state_text)
    names = expression.names()
    unknown = names - pins
    if unknown:
        return False, f"next_state names {', '.join(sorted(unknown))}, which are no pins"
    if "SE" not in names:
        return False, "next_state does not depend on SE"
    others = sorted(names - {deselected, "SE"})
    follows = {selected: True, f"!{selected}": True}
    for values in itertools.product((0, 1), repeat=len(others)):
        inputs = dict(zip(others, values), SE=enable)
        low  = expression.value(dict(inputs, **{deselected: 0}))
        high = expression.value(dict(inputs, **{deselected: 1}))
        if low != high:
            state = ", ".join(f"{name} = {inputs[name]}" for name in others)
            return False, (f"with SE = {enable} and {state or 'no other input'}, "
                           f"{deselected} = 0 gives {low} and {deselected} = 1 gives {high}")
        value = inputs.get(selected)
        follows[selected]       &= value is not None and low == value
        follows[f"!{selected}"] &= value is not None and low == 1 - value
    taken = [name for name, holds in follows.items() if holds]
    if not taken:
        return False, f"with SE = {enable} next_state follows neither {selected} nor !{selected}"
    return True, f"with SE = {enable} next_state is {taken[0]} for {deselected} = 0 and {deselected} = 1"


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Prove that scan flip-flops ignore D with SE = 1 and SI with SE = 0")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--masters", required=True, help="file that receives the scan flip-flop masters")
    arguments = parser.parse_args()
    failures = 0

    def report(passed, name, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<28} {detail}")

    # Masters of every netlist
    used = set()
    for path in arguments.netlist:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report(False, "netlist", f"{path} is missing")
            continue
        for master, _ in INSTANCE.findall(open(path).read()):
            if master not in KEYWORDS:
                used.add(master)

    # Each master's cell in every Liberty file that defines it, by corner
    found = {}
    corners = set()
    for path in arguments.liberty:
        corner = CORNER.search(os.path.basename(path))
        if not corner or not os.path.isfile(path):
            report(False, "liberty", f"{path} is missing or has no corner in its name")
            continue
        corners.add(corner.group(1))
        try:
            cells = read_cells(path, used)
        except ValueError as error:
            report(False, "liberty", f"{path}: {error}")
            continue
        for name, cell in cells.items():
            found.setdefault(name, []).append((corner.group(1), path, cell))

    # A cell named as a scan flip-flop must have its views among the files given
    for master in sorted(used - set(found)):
        if master.startswith("SDF"):
            report(False, master, "no Liberty view among the files given")

    # Scan flip-flops have an ff group and pins SE and SI; every other ff
    # cell keeps its D input in shift mode
    scan_masters = []
    for master in sorted(found):
        views = found[master]
        flop_views = [view for view in views if view[2][1]]
        if not flop_views:
            continue
        if not all({"SE", "SI", "D"} <= view[2][0] for view in views):
            print(f"INFO {master:<28} flip-flop without a scan input, its D input stays functional in shift mode")
            continue
        scan_masters.append(master)
        missing = corners - {view[0] for view in views}
        if missing:
            report(False, master, f"no view at {', '.join(sorted(missing))}")
        for corner, path, (pins, flops) in sorted(views):
            for state, next_state in flops:
                if next_state is None:
                    report(False, f"{master} {corner}", f"ff ({state}) in {os.path.basename(path)} has no next_state")
                    continue
                for deselected, enable in DESELECTED:
                    try:
                        passed, detail = prove(next_state, pins, deselected, enable)
                    except ValueError as error:
                        passed, detail = False, str(error)
                    report(passed, f"{master} {corner} {deselected}", f"next_state \"{next_state}\": {detail}")

    if not scan_masters:
        report(False, "masters", "no scan flip-flop found in the netlists")
    with open(arguments.masters, "w") as handle:
        handle.write("\n".join(scan_masters) + "\n")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"SCAN D PROOF {verdict}: {len(scan_masters)} scan flip-flop masters at {', '.join(sorted(corners))}, "
          f"{failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
