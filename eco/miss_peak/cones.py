#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional ECO adds or changes.

Reads the resynthesized netlist and the netlist of the start database, and
writes a Tcl file of data for the ECO stage: the new registers, the
combinational cells of every added or changed register's cone, and each pin's
net, either a net of the cone or a named point of the start database.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
REGISTER = re.compile(r"^(DFF|SDF)")


class EcoError(Exception):
    pass


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def connect(pins, pin, text):
    text = text.strip()
    if not text:
        return
    if text.startswith("{"):
        bits = [name_of(word) for word in text.strip("{}").split(",")]
        for index, net in enumerate(bits):
            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
    else:
        pins[pin] = name_of(text)


def read_netlist(path):
    ports = {}
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match and current is None:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
                continue
            text = line
            if current is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire"):
                    continue
                current = name_of(match.group(2))
                instances[current] = [match.group(1), {}]
                text = match.group(3)
            for pin, net in CONNECTION.findall(text):
                connect(instances[current][1], pin, net)
            if text.rstrip().endswith(");"):
                current = None
    return ports, instances


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise EcoError("no LEF pin directions for %s (%s)" % (master, name))
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise EcoError("%s has no pin %s in its LEF" % (master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise EcoError("net %s has two drivers" % net)
                    self.driver[net] = ("pin", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("pin", name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return REGISTER.match(self.master(name)) is not None

    def is_combinational(self, name):
        master = self.master(name)
        if REGISTER.match(master) or master.startswith(("ICG", "DHL", "DLL")):
            return False
        outputs = [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]
        return len(outputs) == 1 and not master.startswith(("fake", "txc_"))

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"]

    def cone(self, net, cells, boundary):
        """Combinational cells behind a net, and the boundary points that feed them."""
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise EcoError("net %s has no driver" % net)
            if driver[0] == "pin" and self.is_combinational(driver[1]):
                if driver[1] not in cells:
                    cells.add(driver[1])
                    stack.extend(net for pin, net in self.inputs(driver[1]))
            else:
                boundary.add(net)


def clock_root(netlist, net):
    """Clock gate or port behind a register's clock, through buffers and inverters."""
    for depth in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise EcoError("clock net %s has no driver" % net)
        if driver[0] == "port":
            return ("port", driver[1])
        inst = driver[1]
        master = netlist.master(inst)
        if master.startswith("ICG"):
            return ("gate", inst)
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            raise EcoError("clock net %s is driven by %s (%s)" % (net, inst, master))
        net = netlist.inputs(inst)[0][1]
    raise EcoError("clock net %s is deeper than 64 cells" % net)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--expect-new", type=int, required=True, help="number of registers the change adds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    new = Netlist(arguments.netlist, directions)
    start_ports, start_instances = read_netlist(arguments.start)

    # REGISTERS
    registers = sorted(name for name in new.instances if new.is_register(name))
    added = [name for name in registers if name not in start_instances]
    if len(added) != arguments.expect_new:
        raise EcoError("%d registers are new, expected %d: %s" % (len(added), arguments.expect_new, " ".join(added)))
    missing = [name for name, (master, pins) in start_instances.items()
               if REGISTER.match(master) and name not in new.instances]
    if missing:
        raise EcoError("%d start registers are gone from the new netlist, first %s" % (len(missing), missing[0]))
    if set(new.ports) != set(start_ports):
        raise EcoError("the ports differ between the netlists")

    # CHANGED REGISTERS
    # A register whose cone reads a new register has a new function. The
    # equivalence check on the finished layout proves that no other one
    # changed.
    added_outputs = set()
    for name in added:
        for pin, net in new.instances[name][1].items():
            if directions[new.master(name)][pin] == "OUTPUT":
                added_outputs.add(net)
    targets = []
    cells = set()
    for name in registers:
        d_net = new.instances[name][1]["D"]
        cone_cells = set()
        boundary = set()
        new.cone(d_net, cone_cells, boundary)
        if name in added or boundary & added_outputs:
            targets.append((name, d_net))
            cells |= cone_cells
    changed = [name for name, d_net in targets if name not in added]

    # Every load of a new register lies in a cone that is copied.
    for net in added_outputs:
        for load in new.loads.get(net, []):
            if load[0] != "pin" or (load[1] not in cells and load[1] not in dict(targets)):
                raise EcoError("new register output %s reaches %s outside the copied cones" % (net, load))

    # NETS
    internal = {}
    boundary_points = {}
    def reference(net):
        driver = new.driver[net]
        if driver[0] == "port":
            return "port %s" % tcl_word(driver[1])
        inst, pin = driver[1], driver[2]
        if inst in cells:
            if net not in internal:
                internal[net] = "%s_net_%d" % (arguments.prefix, len(internal))
            return "new %s" % internal[net]
        if inst in added:
            return "register %s %s" % (tcl_word(inst), pin)
        if inst not in start_instances:
            raise EcoError("boundary %s of the cones is not in the start database" % inst)
        boundary_points[net] = (inst, pin)
        return "pin %s %s" % (tcl_word(inst), pin)

    cell_names = {}
    for index, inst in enumerate(sorted(cells)):
        cell_names[inst] = "%s_cell_%d" % (arguments.prefix, index)

    with open(arguments.out, "w") as out:
        out.write("# Written by eco/miss_peak/cones.py from %s and %s.\n" % (arguments.netlist, arguments.start))
        out.write("set eco_registers {\n")
        for name in added:
            pins = new.instances[name][1]
            root = clock_root(new, pins["CLK"])
            out.write("  {%s %s {%s} {%s} {%s}}\n" % (
                tcl_word(name), new.master(name), " ".join(root), reference(pins["D"]), pins.get("QN", "")))
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name in changed:
            out.write("  {%s {%s}}\n" % (tcl_word(name), reference(new.instances[name][1]["D"])))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for inst in sorted(cells, key=lambda name: cell_names[name]):
            master, pins = new.instances[inst]
            connections = []
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    if net not in internal:
                        internal[net] = "%s_net_%d" % (arguments.prefix, len(internal))
                    connections.append("{%s {new %s}}" % (pin, internal[net]))
                else:
                    connections.append("{%s {%s}}" % (pin, reference(net)))
            out.write("  {%s %s {%s} %s}\n" % (cell_names[inst], master, " ".join(connections), tcl_word(inst)))
        out.write("}\n")

    print("CONES %d new registers, %d changed registers, %d cells, %d boundary points" % (
        len(added), len(changed), len(cells), len(boundary_points)))
    for name in changed:
        print("CONES changed %s" % name)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print("cones: %s" % error, file=sys.stderr)
        sys.exit(1)
