#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"\b\w+?_ASAP7_75t_(?:R|L|SL)\b")
EMPTY_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(\s*\)\s*;", re.M)
GROUP = re.compile(r"\b(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def fail(message):
    print(f"liberty cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces")


# A group's own attributes, without those of the groups nested in it.
def own_attributes(body):
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return dict(ATTRIBUTE.findall("".join(flat)))


def child_groups(body):
    groups = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            return groups
        end = block_end(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip(), body[match.end():end]))
        position = end + 1


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.end() - 1)
                cells[name] = text[match.end():end]
    return cells


# LIBERTY EXPRESSIONS
# Inversion binds first, then XOR, then AND, then OR. Juxtaposed operands are
# an AND.
def tokens_of(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        fail(f"unparsed expression '{expression}'")
    return tokens


def to_verilog(expression):
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced expression '{expression}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            fail(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        fail(f"trailing tokens in '{expression}'")
    return result


def edge_of(clock):
    text = clock.strip()
    if re.fullmatch(r"\w+", text):
        return f"posedge {text}"
    inverted = re.fullmatch(r"!\s*(\w+)|(\w+)\s*'", text)
    if inverted:
        return f"negedge {inverted.group(1) or inverted.group(2)}"
    fail(f"clock expression '{clock}'")


# MODELS
def model(name, body):
    attributes = own_attributes(body)
    groups = child_groups(body)
    inputs = []
    outputs = {}
    for kind, label, pin_body in groups:
        if kind != "pin":
            continue
        pin = own_attributes(pin_body)
        if pin.get("direction") == "input":
            inputs.append(label)
        elif pin.get("direction") == "output":
            function = pin.get("function") or pin.get("state_function")
            if not function:
                fail(f"{name} output {label} has no function")
            outputs[label] = function
    lines = []
    ports = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    lines.append(f"module {name} ({', '.join(ports)});")

    states = [group for group in groups if group[0] in ("ff", "latch", "statetable")]
    gate = attributes.get("clock_gating_integrated_cell", "")
    if gate:
        # The precontrol gate's latch is open while the clock is low.
        if gate != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            fail(f"{name}: clock gate kind {gate} with pins {inputs}")
        lines.append("  logic IQ;")
        lines.append("  always_latch")
        lines.append("    if (!CLK)")
        lines.append("      IQ = ENA | SE;")
    for kind, label, state_body in states:
        if kind == "statetable" and gate:
            continue
        if kind != "ff":
            fail(f"{name}: {kind} groups are not modelled")
        state, inverse = [part.strip() for part in label.split(",")]
        group = own_attributes(state_body)
        edges = [edge_of(group["clocked_on"])]
        lines.append(f"  logic {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        branches = []
        if "clear" in group:
            lines.append(f"  wire clear_state = {to_verilog(group['clear'])};")
            edges.append("posedge clear_state")
            branches.append(("clear_state", "1'b0"))
        if "preset" in group:
            lines.append(f"  wire preset_state = {to_verilog(group['preset'])};")
            edges.append("posedge preset_state")
            branches.append(("preset_state", "1'b1"))
        if "clear" in group and "preset" in group and group.get("clear_preset_var1", "L") != "L":
            fail(f"{name}: clear and preset together give {group.get('clear_preset_var1')}")
        lines.append(f"  always @({' or '.join(edges)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition})")
            lines.append(f"      {state} <= {value};")
            keyword = "else if"
        indent = "    else\n      " if branches else "    "
        lines.append(f"{indent}{state} <= {to_verilog(group['next_state'])};")
    for pin, function in outputs.items():
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # CELLS THE SOURCES NAME
    needed = set()
    empty = set()
    for path in args.sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
        text = read_text(path)
        needed.update(CELL_NAME.findall(text))
        empty.update(EMPTY_INSTANCE.findall(text))
    if not needed:
        fail("the sources name no kit cell")

    # LIBRARIES
    paths = sorted(glob.glob(os.path.join(args.liberty, f"asap7sc7p5t_*_{args.corner}_nldm_*.lib*")))
    if len(paths) < 15:
        fail(f"expected 15 Liberty files at {args.corner} in {args.liberty}, found {len(paths)}")
    cells = read_cells(paths, needed)

    # Fill, decap and tap cells have no Liberty view and no signal pin.
    texts = []
    for name in sorted(needed):
        if name in cells:
            texts.append(model(name, cells[name]))
        elif name in empty:
            texts.append(f"module {name} ();\nendmodule\n")
        else:
            fail(f"no Liberty cell {name}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// Two-state cell models derived at run time from the kit's Liberty; not a kit file.\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(texts))
    print(f"CELLS named {len(needed)} from Liberty {len(needed & cells.keys())} without pins {len(needed - cells.keys())}")


if __name__ == "__main__":
    main()
