#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from spares_used import UsedSpares, router_name

TOKEN = re.compile(
    r"\\\S+"                    # escaped identifier
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|[A-Za-z_$][\w$]*"        # identifier
    r"|\d+"                     # number
    r"|\S"                      # punctuation
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.M)
SKIPPED_BLOCKS = {"specify": "endspecify", "table": "endtable", "function": "endfunction", "task": "endtask"}
GATES = {"buf", "not", "and", "or", "nand", "nor", "xor", "xnor", "bufif0", "bufif1", "notif0", "notif1"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in order
        self.direction = {}       # name -> input, output, inout
        self.ranges = {}          # name -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: expression tokens})
        self.assigns = []         # (lhs tokens, rhs tokens)
        self.gates = []           # (gate, [terminal tokens])
        self.user_primitives = [] # names of user primitives used
        self.is_library = False

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# PARSING
def tokenize(text):
    text = COMMENT.sub(" ", text)
    text = DIRECTIVE.sub(" ", text)
    return TOKEN.findall(text)


def split_statement(tokens, start):
    """Tokens up to the next top-level semicolon."""
    depth = 0
    end = start
    while end < len(tokens):
        token = tokens[end]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return tokens[start:end], end + 1
        end += 1
    raise TraceError("statement without a semicolon at end of file")


def split_commas(tokens):
    parts = []
    depth = 0
    current = []
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def parse_range(tokens, position):
    """[msb:lsb] at position, returns (range or None, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inner = tokens[position + 1:close]
        if len(inner) != 3 or inner[1] != ":":
            raise TraceError(f"unsupported range {' '.join(inner)}")
        return (int(inner[0]), int(inner[2])), close + 1
    return None, position


def parse_declaration(module, tokens, ansi_direction=None):
    position = 0
    direction = ansi_direction
    if tokens and tokens[0] in ("input", "output", "inout"):
        direction = tokens[0]
        position = 1
    while position < len(tokens) and tokens[position] in DECLARATIONS | {"signed", "var"}:
        position += 1
    bits, position = parse_range(tokens, position)
    for part in split_commas(tokens[position:]):
        if not part:
            continue
        name = part[0]
        if direction:
            module.direction[name] = direction
        if bits:
            module.ranges[name] = bits
    return direction


def parse_file(path, modules, library):
    with open(path, errors="replace") as handle:
        tokens = tokenize(handle.read())
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "primitive":
            position = tokens.index("endprimitive", position) + 1
            continue
        if token != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        module.is_library = library
        position += 2
        if tokens[position] == "#":
            header, position = skip_group(tokens, position + 1)
        if tokens[position] == "(":
            header, position = skip_group(tokens, position)
            direction = None
            bits = None
            for part in split_commas(header[1:-1]):
                if not part:
                    continue
                name = part[-1]
                if part[0] in ("input", "output", "inout"):
                    direction = parse_declaration(module, part)
                    bits = module.ranges.get(name)
                elif direction:
                    # ANSI list: a bare name repeats the declaration before it
                    module.direction[name] = direction
                    if bits:
                        module.ranges[name] = bits
                module.ports.append(name)
        if tokens[position] != ";":
            raise TraceError(f"{path}: module {module.name}: unexpected {tokens[position]}")
        position += 1
        position = parse_body(module, tokens, position, path)
        modules[module.name] = module
    return modules


def skip_group(tokens, position):
    depth = 0
    start = position
    while True:
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth == 0:
                return tokens[start:position + 1], position + 1
        position += 1


def parse_body(module, tokens, position, path):
    while True:
        token = tokens[position]
        if token == "endmodule":
            return position + 1
        if token in SKIPPED_BLOCKS:
            position = tokens.index(SKIPPED_BLOCKS[token], position) + 1
            continue
        if token in ("begin", "end", "endcase", "generate", "endgenerate"):
            position += 1
            continue
        statement, position = split_statement(tokens, position)
        if not statement:
            continue
        head = statement[0]
        if head in DECLARATIONS:
            parse_declaration(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif head in GATES:
            open_at = statement.index("(")
            module.gates.append((head, split_commas(statement[open_at + 1:-1])))
        elif head in ("always", "initial", "parameter", "localparam", "integer", "time", "real", "specparam", "defparam"):
            continue
        elif len(statement) > 2 and statement[1] == "(":
            if not module.is_library:
                raise TraceError(f"{path}: {module.name}: unnamed instance of {head}")
            module.user_primitives.append(head)
        elif len(statement) > 2:
            parse_instance(module, statement, path)


def parse_instance(module, statement, path):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        _, position = skip_group(statement, position + 1)
    name = statement[position]
    position += 1
    if statement[position] == "[":
        raise TraceError(f"{path}: instance array {name} is not supported")
    if statement[position] != "(" or statement[-1] != ")":
        raise TraceError(f"{path}: cannot read the instance {cell} {name}")
    pins = {}
    for part in split_commas(statement[position + 1:-1]):
        if not part:
            continue
        if part[0] != ".":
            # Positional terminals: only library primitives use them.
            pins.setdefault("", []).append(part)
            continue
        pin = part[1]
        pins[pin] = part[3:-1]
    module.instances.append((cell, name, pins))


# NETS
def expand(module, tokens):
    """Bits of an expression, most significant first. Constants become None."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise TraceError(f"{module.name}: cannot read {' '.join(tokens)}")
        inner = tokens[1:-1]
        if len(inner) > 1 and inner[0].isdigit() and inner[1] == "{":
            raise TraceError(f"{module.name}: replication is not supported")
        bits = []
        for part in split_commas(inner):
            bits.extend(expand(module, part))
        return bits
    first = tokens[0]
    if "'" in first:
        width = int(first.split("'")[0] or 1)
        return [None] * width
    if len(tokens) == 1:
        return module.port_bits(first)
    if tokens[1] == "[":
        inner = tokens[2:-1]
        if len(inner) == 1:
            return [f"{first}[{int(inner[0])}]"]
        if len(inner) == 3 and inner[1] == ":":
            msb, lsb = int(inner[0]), int(inner[2])
            step = -1 if msb >= lsb else 1
            return [f"{first}[{i}]" for i in range(msb, lsb + step, step)]
    raise TraceError(f"{module.name}: cannot read {' '.join(tokens)}")


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}
        self.pins = {}
        self.false_spares = []
        self.used = []

    def cell_kind(self, cell):
        """buffer, inverter, scan, flop, other for a library module."""
        module = self.modules[cell]
        inputs = [p for p in module.ports if module.direction.get(p) == "input"]
        outputs = [p for p in module.ports if module.direction.get(p) == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and len(module.gates) == 1 and not module.instances:
            gate, terminals = module.gates[0]
            if terminals == [[outputs[0]], [inputs[0]]] and gate in ("buf", "not"):
                return ("buffer" if gate == "buf" else "inverter"), outputs[0], inputs[0]
        sequential = any(primitive.startswith("altos_dff") for primitive in module.user_primitives)
        if sequential and "SI" in inputs and "SE" in inputs:
            return "scan", outputs, "SI"
        if sequential:
            return "flop", outputs, None
        return "other", outputs, None

    def module_drivers(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def add(bit, driver):
            if bit is None:
                return
            if bit in drivers:
                raise TraceError(f"{name}: net {bit} has two drivers")
            drivers[bit] = driver

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for lhs, rhs in module.assigns:
            left = expand(module, lhs)
            right = expand(module, rhs)
            if len(left) != len(right):
                raise TraceError(f"{name}: assign of unequal widths")
            for target, source in zip(left, right):
                add(target, ("assign", source))
        for cell, instance, pins in module.instances:
            if cell not in self.modules:
                raise TraceError(f"{name}: no model or netlist for {cell} ({instance})")
            child = self.modules[cell]
            for pin, expression in pins.items():
                if pin not in child.direction:
                    raise TraceError(f"{name}: {cell} has no pin {pin} ({instance})")
                if child.direction[pin] != "output" or not expression:
                    continue
                bits = expand(module, expression)
                pin_bits = child.port_bits(pin)
                if len(bits) != len(pin_bits):
                    raise TraceError(f"{name}: {instance}.{pin} connects {len(bits)} bits to {len(pin_bits)}")
                for bit, pin_bit in zip(bits, pin_bits):
                    add(bit, ("instance", instance, cell, pin_bit))
        self.drivers[name] = drivers
        return drivers

    def instance_pins(self, name):
        if name not in self.pins:
            self.pins[name] = {instance: (cell, pins) for cell, instance, pins in self.modules[name].instances}
        return self.pins[name]

    def pin_net(self, module, instance_pins, cell, pin_bit):
        child = self.modules[cell]
        pin = pin_bit.split("[")[0]
        if pin not in instance_pins:
            raise TraceError(f"{module.name}: pin {pin} of a {cell} is open")
        bits = expand(module, instance_pins[pin])
        return bits[child.port_bits(pin).index(pin_bit)]

    def trace(self, name, output_bit):
        """Flops from the output bit back to an input port: (flops, inversions, input bit, cells)."""
        key = (name, output_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        drivers = self.module_drivers(name)
        pins_of = self.instance_pins(name)
        flops = []
        inversions = 0
        cells = {"buffer": 0, "inverter": 0}
        net = output_bit
        seen = set()
        while True:
            if net is None:
                raise TraceError(f"{name}: {output_bit} traces back to a constant")
            if net in seen:
                raise TraceError(f"{name}: {output_bit} traces into a loop at {net}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise TraceError(f"{name}: {output_bit} traces back to {net}, which has no driver")
            if driver[0] == "port":
                if net == output_bit:
                    raise TraceError(f"{name}: {output_bit} is an input")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, cell, pin_bit = driver
            cell_pins = pins_of[instance][1]
            child = self.modules[cell]
            if not child.is_library:
                sub_flops, sub_inversions, input_bit, sub_cells = self.trace(cell, pin_bit)
                flops.extend(f"{instance}/{flop}" for flop in reversed(sub_flops))
                inversions += sub_inversions
                for kind in cells:
                    cells[kind] += sub_cells[kind]
                net = self.pin_net(module, cell_pins, cell, input_bit)
                continue
            kind, outputs, through = self.cell_kind(cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                cells[kind] += 1
                net = self.pin_net(module, cell_pins, cell, through)
            elif kind == "scan":
                flops.append(instance)
                inversions += pin_bit in ("QN",)
                if pin_bit not in ("Q", "QN"):
                    raise TraceError(f"{name}: {net} comes from pin {pin_bit} of scan flop {instance}")
                net = self.pin_net(module, cell_pins, cell, "SI")
            else:
                raise TraceError(f"{name}: {output_bit} traces back to {net}, driven by {cell} {instance}.{pin_bit}")
        flops.reverse()
        self.memo[key] = (flops, inversions, net, cells)
        return self.memo[key]

    def all_flops(self, name, spare, used, prefix=""):
        """Every flop below a module: (path, scan, flop or spare). A cell whose name matches spare is
        judged against the used spares: a spare flop has every pin it has connected on its group's
        net spare_g<group>_tie, a used one is traced as any other cell, and the rest are false."""
        module = self.modules[name]
        found = []
        for cell, instance, pins in module.instances:
            child = self.modules.get(cell)
            if child is None:
                raise TraceError(f"{name}: no model or netlist for {cell} ({instance})")
            if not child.is_library:
                found.extend(self.all_flops(cell, spare, used, f"{prefix}{instance}/"))
                continue
            kind = self.cell_kind(cell)[0]
            if spare and spare.fullmatch(instance):
                nets = {pin: router_name(bit) if bit else "a constant"
                        for pin, expression in pins.items() if expression for bit in expand(module, expression)}
                judged, fault = used.judge(prefix + router_name(instance), cell, nets)
                if fault:
                    self.false_spares.append(fault)
                if judged == "used":
                    self.used.append((prefix + instance, kind))
                if judged == "spare" and kind in ("scan", "flop"):
                    kind = "spare"
            if kind in ("scan", "flop", "spare"):
                found.append((prefix + instance, kind))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell or macro models")
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="regular expression of flops allowed off the chains")
    parser.add_argument("--spare", help="regular expression of spare cells' names, its first group the spare group")
    parser.add_argument("--table", required=True, help="index, length and inversion of each chain")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.library:
            parse_file(path, modules, library=True)
        for path in args.netlist:
            parse_file(path, modules, library=False)
        if args.top not in modules or modules[args.top].is_library:
            raise TraceError(f"no netlist of {args.top}")
        design = Design(modules)
        top = modules[args.top]
        if top.direction.get(args.scan_out) != "output" or top.direction.get(args.scan_in) != "input":
            raise TraceError(f"{args.top} has no {args.scan_in} input or {args.scan_out} output")

        # CHAINS
        chains = []
        on_chain = {}
        scan_in_bits = top.port_bits(args.scan_in)
        for output_bit in reversed(top.port_bits(args.scan_out)):
            index = int(output_bit.split("[")[1].rstrip("]")) if "[" in output_bit else 0
            flops, inversions, input_bit, cells = design.trace(args.top, output_bit)
            expected = f"{args.scan_in}[{index}]" if "[" in output_bit else args.scan_in
            if input_bit != expected:
                raise TraceError(f"{output_bit} traces back to {input_bit}, not {expected}")
            if input_bit not in scan_in_bits:
                raise TraceError(f"{output_bit} ends on {input_bit}")
            if not flops:
                raise TraceError(f"{output_bit} holds no flop")
            for flop in flops:
                if flop in on_chain:
                    raise TraceError(f"{flop} is on chains {on_chain[flop]} and {index}")
                on_chain[flop] = index
            chains.append((index, flops, inversions % 2, cells))

        # FLOPS OFF THE CHAINS
        # Spare flops are off the chains by design and are counted apart.
        # A list of used spares (SPARES_USED) names cells of the top.
        allowed = [re.compile(pattern) for pattern in args.off_chain]
        used = UsedSpares()
        design.false_spares.extend(used.faults)
        flops = design.all_flops(args.top, re.compile(args.spare) if args.spare else None, used)
        design.false_spares.extend(used.missing())
        spares = [path for path, kind in flops if kind == "spare"]
        off_chain = [(path, kind) for path, kind in flops if kind != "spare" and path not in on_chain]
        unexplained = [path for path, kind in off_chain
                       if kind == "scan" or not any(pattern.search(path) for pattern in allowed)]
    except (TraceError, ValueError, KeyError, IndexError) as error:
        print(f"TRACE FAIL {error}", file=sys.stderr)
        return 1

    with open(args.table, "w") as table:
        for index, flops, parity, _ in chains:
            table.write(f"{index} {len(flops)} {parity}\n")
    with open(args.report, "w") as report:
        for index, flops, parity, cells in chains:
            line = (f"chain {index} length {len(flops)} inverted {parity} buffers {cells['buffer']}"
                    f" inverters {cells['inverter']} first {flops[0]} last {flops[-1]}")
            report.write(line + "\n")
            print(f"TRACE {line}")
        for path, kind in off_chain:
            report.write(f"off chain {kind} {path}\n")
        for path in spares:
            report.write(f"spare {path}\n")
        for path, kind in design.used:
            report.write(f"used spare {kind} {path}" + (f" on chain {on_chain[path]}" if path in on_chain else "") + "\n")
    print(f"TRACE chains {len(chains)} flops {len(on_chain)} off chain {len(off_chain)} spare {len(spares)}")
    if used:
        used_flops = [path for path, kind in design.used if kind in ("scan", "flop")]
        print(f"TRACE used spares {len(design.used)} cells from {used.path}: flops {len(used_flops)}, "
              f"on the chains {sum(path in on_chain for path in used_flops)}")
    for path in unexplained:
        print(f"TRACE FAIL flop on no chain: {path}", file=sys.stderr)
    for fault in design.false_spares:
        print(f"TRACE FAIL {fault}", file=sys.stderr)
    return 1 if unexplained or design.false_spares else 0


if __name__ == "__main__":
    sys.exit(main())
