#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py  Scan chain trace through final netlists
# ===========================================================================

import argparse
import re
import sys

# Cells that a chain may pass through, by ASAP7 name. Buffers and inverters
# pass A to Y.
BUFFER_PREFIXES   = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
INVERTER_PREFIXES = ("INVx",)
SCAN_FLOP_PREFIX  = "SDFH"
LATCH_PREFIXES    = ("DLLx", "DHLx")

# Latch open while the clock is low, as in the Liberty statetable
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# Chains of block instances that a chain of the top passes through
reached_blocks = set()


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.aliases   = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def parse_expression(tokens, position, module):
    """Returns the list of bit nets, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base  = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b" and set(digits) <= {"0", "1"}:
            bits = ["1'b" + digit for digit in digits]
        else:
            bits = ["const"] * int(width)
        return bits, position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            position += 5
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
        return [f"{name}[{msb}]"], position + 3
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    return [name], position


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        module = None
        for statement in split_statements(tokens):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                module.ports = [token for token in statement[2:] if token not in "(),"]
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                position = 1
                bus = None
                if statement[1] == "[":
                    bus = (int(statement[2]), int(statement[4]))
                    position = 6
                for name in statement[position:]:
                    if name == ",":
                        continue
                    if bus:
                        module.ranges[name] = bus
                    if head != "wire":
                        module.direction[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left, _  = parse_expression(statement, 1, module)
                right, _ = parse_expression(statement, equal + 1, module)
                for target, source in zip(left, right):
                    module.aliases.append((target, source))
            else:
                master = head
                name   = statement[1]
                pins   = {}
                position = 3
                while position < len(statement) and statement[position] == ".":
                    pin = statement[position + 1]
                    position += 3
                    if statement[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(statement, position, module)
                    pins[pin] = bits
                    position += 1
                    if statement[position] == ",":
                        position += 1
                module.instances.append((master, name, pins))
    return modules


def read_cell_directions(paths):
    """Port directions of the cell models, by cell name."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        cell = None
        for statement in split_statements(tokens):
            if not statement:
                continue
            if statement[0] == "module":
                cell = statement[1]
                directions[cell] = {}
                direction = None
                for token in statement[2:]:
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("reg", "wire", "logic"):
                        directions[cell][token] = direction
            elif statement[0] == "endmodule":
                cell = None
            elif cell and statement[0] in ("input", "output"):
                for name in statement[1:]:
                    if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in ("reg", "wire", "logic"):
                        directions[cell][name] = statement[0]
    return directions


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Graph:
    """Loads of each net of one module, with assign aliases merged."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.union(target, source)
        self.loads   = {}
        self.drivers = {}
        self.roots   = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if master in modules:
                        width = len(bits)
                        pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 or pin in modules[master].ranges else pin
                        direction = modules[master].direction.get(pin)
                    else:
                        if master not in directions:
                            raise ChainError(f"no model gives the pins of {master} ({name})")
                        pin_bit = pin
                        direction = directions[master].get(pin)
                    if direction == "input":
                        self.loads.setdefault(self.find(bit), []).append((master, name, pin_bit, pins))
                    elif direction == "output":
                        self.drivers[self.find(bit)] = (master, name, pins)
        for port, direction in module.direction.items():
            if direction != "output":
                continue
            for bit in self.port_bits(port):
                self.loads.setdefault(self.find(bit), []).append(("port", port, bit, {}))

    def clock_roots(self, net, depth=0):
        """Input ports that reach a clock net through gates and clock gates."""
        net = self.find(net)
        if net in self.roots:
            return self.roots[net]
        if depth > 40:
            raise ChainError(f"clock trace from {net} is deeper than 40 cells")
        roots = set()
        for port, direction in self.module.direction.items():
            if direction == "input" and net in {self.find(bit) for bit in self.port_bits(port)}:
                roots.add(port)
        if net in self.drivers:
            master, name, pins = self.drivers[net]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif "CLK" in pins:
                inputs = []
            else:
                inputs = [pin for pin in pins if pins[pin] and self.find(pins[pin][0]) != net]
            for pin in inputs:
                roots |= self.clock_roots(pins[pin][0], depth + 1)
        self.roots[net] = roots
        return roots

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port_bits(self, port):
        if port in self.module.ranges:
            msb, lsb = self.module.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]


def next_element(graph, net, modules):
    """Follows a net through buffers and inverters to the next chain element."""
    found = []
    frontier = [(net, 0, [])]
    visited = set()
    while frontier:
        current, inverted, passed = frontier.pop()
        current = graph.find(current)
        if current in visited:
            continue
        visited.add(current)
        for master, name, pin, pins in graph.loads.get(current, []):
            if master == "port":
                found.append(("port", name, pin, inverted, passed, pins))
            elif master in modules:
                found.append(("block", name, pin, inverted, passed, pins, master))
            elif master.startswith(SCAN_FLOP_PREFIX):
                if pin == "SI":
                    found.append(("flop", name, pin, inverted, passed, pins, master))
            elif master.startswith(LATCH_PREFIXES):
                if pin == "D":
                    found.append(("latch", name, pin, inverted, passed, pins, master))
            elif master.startswith(BUFFER_PREFIXES) and pin == "A":
                frontier.append((pins["Y"][0], inverted, passed + [name]))
            elif master.startswith(INVERTER_PREFIXES) and pin == "A":
                frontier.append((pins["Y"][0], inverted ^ 1, passed + [name]))
    return found


# ---------------------------------------------------------------------------
# Chain walk
# ---------------------------------------------------------------------------

def clock_domain(graph, pins):
    roots = graph.clock_roots(pins["CLK"][0]) - {"scan_clk", "scan_mode"}
    return "+".join(sorted(roots)) if roots else "no clock port"


def trace_chain(module_name, chain, modules, directions, graphs, cache):
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    if module_name not in graphs:
        graphs[module_name] = Graph(module, modules, directions)
    graph = graphs[module_name]
    start = f"scan_in[{chain}]"
    end   = f"scan_out[{chain}]"
    if "scan_in" not in module.direction or "scan_out" not in module.direction:
        raise ChainError(f"{module_name} has no scan_in or scan_out port")

    net        = start
    flops      = 0
    inversions = 0
    steps      = []
    seen       = set()
    while True:
        found = next_element(graph, net, modules)
        candidates = [item for item in found if not (item[0] == "port" and item[2] != end)]
        candidates = [item for item in candidates if item[0] != "block" or item[2].startswith("scan_in")]
        if not candidates:
            raise ChainError(f"{module_name} chain {chain}: net {net} after {flops} flip-flops reaches no scan element")
        if len(candidates) > 1:
            names = ", ".join(f"{item[1]}.{item[2]}" for item in candidates)
            raise ChainError(f"{module_name} chain {chain}: net {net} forks to {names}")
        element = candidates[0]
        kind, name, pin, inverted = element[0], element[1], element[2], element[3]
        inversions += inverted
        if kind == "port":
            steps.append(("port", name, pin, inverted, element[4]))
            break
        if name in seen and kind != "block":
            raise ChainError(f"{module_name} chain {chain} meets {name} twice")
        seen.add(name)
        pins = element[5]
        if kind == "flop":
            flops += 1
            inversions += 1
            steps.append(("flop", name, element[6], inverted, element[4], clock_domain(graph, pins)))
            net = pins["QN"][0]
        elif kind == "latch":
            steps.append(("latch", name, element[6], inverted, element[4], clock_domain(graph, pins)))
            net = pins["Q"][0]
        else:
            inner_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = trace_chain(element[6], inner_chain, modules, directions, graphs, cache)
            reached_blocks.add((name, inner_chain))
            flops += inner["flops"]
            inversions += inner["inversions"]
            steps.append(("block", name, f"{element[6]} chain {inner_chain}", inverted, element[4], inner))
            bits = pins["scan_out"]
            net = bits[len(bits) - 1 - inner_chain]
        if net is None:
            raise ChainError(f"{module_name} chain {chain}: {name} has an open output")

    # A chain passes from one clock domain to the next only through a
    # lockup latch on the clock of the domain before it
    segments = []
    latch    = None
    for step in steps:
        if step[0] == "latch":
            if not segments or step[5] != segments[-1][0]:
                raise ChainError(f"{module_name} chain {chain}: lockup latch {step[1]} is clocked from {step[5]}, "
                                 f"not from the domain before it")
            latch = step[1]
        elif step[0] == "flop":
            if segments and segments[-1][0] == step[5] and latch is None:
                segments[-1][1] += 1
                continue
            if segments and latch is None:
                raise ChainError(f"{module_name} chain {chain}: {step[1]} on {step[5]} follows a flip-flop on "
                                 f"{segments[-1][0]} without a lockup latch")
            segments.append([step[5], 1])
            latch = None
        elif step[0] == "block":
            inner = step[5]
            domains = ", ".join(f"{domain} {length}" for domain, length in inner["segments"])
            segments.append([f"{step[1]} chain {inner['chain']}", f"({domains})"])
            latch = None

    result = {"module": module_name, "chain": chain, "flops": flops,
              "inversions": inversions, "steps": steps, "members": seen, "segments": segments}
    cache[key] = result
    return result


def chain_count(module):
    msb, lsb = module.ranges.get("scan_in", (0, 0))
    return abs(msb - lsb) + 1


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--table", required=True, help="SystemVerilog include with each chain's length and polarity")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stubs", required=True, help="empty modules for cells without pins")
    arguments = parser.parse_args()

    modules    = read_netlist(arguments.netlist)
    directions = read_cell_directions(arguments.cells)
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1

    # Liberty gives no function for the clock gates, and tap and fill cells
    # have no pins at all
    stub_masters = set()
    gate_masters = set()
    for module in modules.values():
        for master, name, pins in module.instances:
            if master in modules or master in directions:
                continue
            if master.startswith("ICG"):
                gate_masters.add(master)
            elif pins:
                print(f"FAIL no model for {master} ({name})")
                return 1
            else:
                stub_masters.add(master)
    with open(arguments.stubs, "w") as handle:
        for master in sorted(stub_masters):
            handle.write(f"module {master};\nendmodule\n\n")
        for master in sorted(gate_masters):
            handle.write(CLOCK_GATE_MODEL.format(name=master))
    for master in gate_masters:
        directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

    top     = modules[arguments.top]
    count   = chain_count(top)
    graphs  = {}
    cache   = {}
    results = []
    failed  = False
    for chain in range(count):
        try:
            result = trace_chain(arguments.top, chain, modules, directions, graphs, cache)
        except ChainError as error:
            print(f"FAIL trace {error}")
            results.append(None)
            failed = True
            continue
        if result["flops"] < 1:
            print(f"FAIL trace {arguments.top} chain {chain} holds no flip-flop")
            failed = True
        results.append(result)

    # Every scan flip-flop lies on a chain, and every chain of a block is
    # reached from the top
    for module_name in sorted({key[0] for key in cache}):
        module  = modules[module_name]
        members = set()
        for key, result in cache.items():
            if key[0] == module_name:
                members |= result["members"]
        flops = {name for master, name, pins in module.instances if master.startswith(SCAN_FLOP_PREFIX)}
        missing = sorted(flops - members)
        if missing:
            print(f"FAIL trace {len(missing)} scan flip-flops of {module_name} are on no chain, first {missing[0]}")
            failed = True
        for master, name, pins in module.instances:
            if master not in modules:
                continue
            for inner_chain in range(chain_count(modules[master])):
                if (name, inner_chain) not in reached_blocks:
                    print(f"FAIL trace chain {inner_chain} of {name} ({master}) is reached from no chain of {module_name}")
                    failed = True

    with open(arguments.table, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n\n")
        handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            handle.write(f"    {chain}: return {result['flops'] if result else 0};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_inverts(int chain);\n  case (chain)\n")
        for chain, result in enumerate(results):
            handle.write(f"    {chain}: return 1'b{result['inversions'] % 2 if result else 0};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"{'chain':>5}  {'flops':>6}  {'latches':>7}  {'inversions':>10}  {'polarity':<8}  segments\n")
        for chain, result in enumerate(results):
            if result is None:
                handle.write(f"{chain:>5}  trace failed\n")
                continue
            latches = count_latches(result)
            polarity = "inverted" if result["inversions"] % 2 else "true"
            segments = ", ".join(f"{domain} {length}" for domain, length in result["segments"])
            handle.write(f"{chain:>5}  {result['flops']:>6}  {latches:>7}  {result['inversions']:>10}  {polarity:<8}  {segments}\n")
        for key in sorted(cache, key=lambda key: (key[0] != arguments.top, key)):
            handle.write(f"\n{key[0]} chain {key[1]}\n")
            write_steps(handle, cache[key])

    for chain, result in enumerate(results):
        if result:
            polarity = "inverted" if result["inversions"] % 2 else "true"
            segments = ", ".join(f"{domain} {length}" for domain, length in result["segments"])
            print(f"trace chain {chain:2d}: {result['flops']} flip-flops, {count_latches(result)} lockup latches, {polarity} ({segments})")
    return 1 if failed else 0


def count_latches(result):
    total = 0
    for step in result["steps"]:
        if step[0] == "latch":
            total += 1
        elif step[0] == "block":
            total += count_latches(step[5])
    return total


def write_steps(handle, result):
    for step in result["steps"]:
        through  = f"  via {' '.join(step[4])}" if step[4] else ""
        inverted = "  (inverted on the way)" if step[3] else ""
        if step[0] == "block":
            handle.write(f"  block  {step[1]}  {step[2]}{through}{inverted}\n")
        elif step[0] == "port":
            handle.write(f"  port   {step[2]}{through}{inverted}\n")
        else:
            handle.write(f"  {step[0]:<6} {step[1]}  {step[2]}  {step[5]}{through}{inverted}\n")


if __name__ == "__main__":
    sys.exit(main())
