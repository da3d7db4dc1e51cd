#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from spares_used import UsedSpares, router_name

SLVT_LIMIT_PERCENT = 32.0
SLICE = "txc_slice"
TOP = "txc_top"
SLICE_COPIES = 4
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# KIT CELLS AND MACROS
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Za-z]+)$")
# Tap, fill and decap masters (LEF classes CORE WELLTAP and CORE SPACER) carry no logic, so they
# are listed apart and are not cells of the Vt mix. Tie cells drive nets and count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
# Spare cells have every connected pin on their group's tie net. They are counted apart, not as
# cells of the mix, so they never dilute the SLVT share. A spare that a metal-only change used,
# listed in SPARES_USED for the top, is a cell of the mix.
SPARE = re.compile(r"^spare_g(\d+)_[a-z]+\d*$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# NETLIST PARSING
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STATEMENT = re.compile(r"[^;]*;")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


def read_netlist(path, failures):
    """{module: [(master, instance, nets)]}; statements that are neither a declaration nor an instance fail."""
    text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), Path(path).read_text())
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    line = 1
    for match in STATEMENT.finditer(text):
        body = match.group()
        start = line + body[:len(body) - len(body.lstrip())].count("\n")
        line += body.count("\n")
        statement = body[:-1].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if current is None:
            header = MODULE.match(statement)
            if header:
                current = header.group(1)
                modules[current] = []
            else:
                failures.append(f"{path}:{start}: statement outside a module: {statement[:80]}")
            continue
        if word == "endmodule":
            current = None
            continue
        if word in DECLARATIONS:
            continue
        instance = INSTANCE.match(statement)
        if instance:
            nets = {pin: router_name(net) for pin, net in PIN.findall(instance.group(3)) if net}
            modules[current].append((instance.group(1), instance.group(2), nets))
        else:
            failures.append(f"{path}:{start}: unparsed statement: {' '.join(statement.split())[:80]}")
    if current is not None:
        failures.append(f"{path}: module {current} has no endmodule")
    if (trailing := text[text.rfind(";") + 1:].strip()):
        failures.append(f"{path}: text after the last statement: {trailing[:80]}")
    return modules


def count_level(path, top, failures, used):
    """Cells, physical-only, spare and used spare cells by flavor, macros and slice copies below top,
    hierarchy flattened."""
    modules = read_netlist(path, failures)
    tally = {"cells": Counter(), "physical": Counter(), "spares": Counter(), "used": Counter(), "macros": Counter(),
             "slices": 0}
    if top not in modules:
        failures.append(f"{path}: no module {top}")
        return tally

    def visit(module, copies, trail, prefix=""):
        for master, name, nets in modules[module]:
            if master == SLICE and top == TOP:
                tally["slices"] += copies
                continue
            if master in modules:
                if master in trail:
                    failures.append(f"{path}: module {master} instantiates itself")
                    continue
                visit(master, copies, trail | {master}, f"{prefix}{router_name(name)}/")
                continue
            kit = KIT_CELL.match(master)
            if kit:
                flavor = FLAVORS.get(kit.group(2))
                if flavor is None:
                    failures.append(f"{path}: {name} has master {master} of no known flavor")
                elif PHYSICAL_ONLY.match(master):
                    tally["physical"][flavor] += copies
                elif SPARE.match(name):
                    kind, fault = used.judge(prefix + router_name(name), master, nets)
                    if kind == "spare":
                        tally["spares"][flavor] += copies
                    else:
                        tally["cells"][flavor] += copies
                        tally["used"][flavor] += copies * (kind == "used")
                    if fault:
                        failures.append(f"{path}: {fault}")
                else:
                    tally["cells"][flavor] += copies
            elif MACRO.match(master):
                tally["macros"][master] += copies
            else:
                failures.append(f"{path}: {name} has master {master}, neither a kit cell nor a known macro")

    visit(top, 1, {top})
    failures.extend(f"{path}: {fault}" for fault in used.missing())
    return tally


def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


# COMMAND LINE
parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="the slice's final netlist")
parser.add_argument("--top", required=True, help="the top's final netlist")
parser.add_argument("--report", required=True, help="file that receives the printed report")
options = parser.parse_args()

lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text)


# COUNTS
# The list of used spares names cells of the top.
used = UsedSpares()
failures.extend(used.faults)
levels = {}
for level, path in ((SLICE, options.slice), (TOP, options.top)):
    if not Path(path).is_file():
        failures.append(f"{level}: no netlist at {path}")
        continue
    levels[level] = count_level(path, level, failures, used if level == TOP else UsedSpares(""))

if SLICE in levels and TOP in levels:
    if levels[TOP]["slices"] != SLICE_COPIES:
        failures.append(f"{TOP}: {levels[TOP]['slices']} instances of {SLICE}, where the floorplan places {SLICE_COPIES}")
    overall = {"cells": Counter(), "physical": Counter(), "spares": Counter(), "used": Counter(), "macros": Counter(),
               "slices": 0}
    for key in ("cells", "physical", "spares", "used", "macros"):
        for flavor, number in levels[SLICE][key].items():
            overall[key][flavor] += SLICE_COPIES * number
        overall[key].update(levels[TOP][key])
    levels["overall"] = overall

# REPORT
say(f"VT MIX  SLVT at most {SLVT_LIMIT_PERCENT:g} % of cells, at each level and overall")
say(f"netlists  {SLICE} {options.slice}  {TOP} {options.top}")
say("cells are the kit's logic cells, ties and clock cells included; tap, fill and decap cells")
say(f"are counted apart, and so are spare cells (spare_g*); macros and {SLICE} copies are not cells")
if used:
    say(f"spare cells listed as used in {used.path} are cells")
say()
say(f"{'level':<10}{'cells':>8}{'SLVT':>8}{'SLVT %':>8}{'LVT':>8}{'RVT':>8}{'physical':>10}{'spares':>8}{'macros':>8}")
for level, tally in levels.items():
    cells = sum(tally["cells"].values())
    slvt = tally["cells"]["SLVT"]
    macros = sum(tally["macros"].values()) + tally["slices"]
    say(f"{level:<10}{cells:>8}{slvt:>8}{percent(slvt, cells):>8.2f}{tally['cells']['LVT']:>8}"
        f"{tally['cells']['RVT']:>8}{sum(tally['physical'].values()):>10}{sum(tally['spares'].values()):>8}{macros:>8}")
say()
for level, tally in levels.items():
    physical = ", ".join(f"{flavor} {tally['physical'][flavor]}" for flavor in FLAVORS.values())
    spares = ", ".join(f"{flavor} {tally['spares'][flavor]}" for flavor in FLAVORS.values())
    macros = dict(sorted(tally["macros"].items()))
    if tally["slices"]:
        macros[SLICE] = tally["slices"]
    listed = ", ".join(f"{master} x{number}" for master, number in macros.items()) or "none"
    say(f"{level:<10}physical-only {physical}; spares {spares}; macros {listed}")
    if used:
        listed_used = ", ".join(f"{flavor} {tally['used'][flavor]}" for flavor in FLAVORS.values())
        say(f"{level:<10}used spares among the cells {listed_used}")
if "overall" in levels:
    say(f"{'overall':<10}is {SLICE_COPIES} copies of {SLICE} and {TOP} without its slices")
say()

# VERDICT
for level, tally in levels.items():
    cells = sum(tally["cells"].values())
    share = percent(tally["cells"]["SLVT"], cells)
    if cells == 0:
        failures.append(f"{level}: no cells counted")
    elif share > SLVT_LIMIT_PERCENT:
        failures.append(f"{level}: SLVT is {share:.2f} % of {cells} cells, over {SLVT_LIMIT_PERCENT:g} %")
    else:
        say(f"PASS {level}: SLVT {share:.2f} % of {cells} cells (at most {SLVT_LIMIT_PERCENT:g} %)")
for failure in failures[:40]:
    say(f"FAIL {failure}")
if len(failures) > 40:
    say(f"FAIL and {len(failures) - 40} more")
say("VT FAIL" if failures or "overall" not in levels else "VT PASS")

Path(options.report).parent.mkdir(parents=True, exist_ok=True)
Path(options.report).write_text("\n".join(lines) + "\n")
sys.exit(1 if failures or "overall" not in levels else 0)
