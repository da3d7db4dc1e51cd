#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SLICE = "txc_slice"
TOP = "txc_top"
SLICE_COPIES = 4
RAILS = ("VDD", "VSS")
# The specification's drop per rail over both levels. Each level's share is its locked limit.
TOTAL_LIMIT_PERCENT = 3.0
SHARE_PERCENT = {}

# REPORT FORMATS
DROP_ITEM = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (\S+)")
BLOCK_POWER_NOTE = re.compile(rf"\beach {SLICE} counts with the ([-+\d.eE]+) mW of its own run")


def number(value):
    return isinstance(value, (int, float)) and math.isfinite(value)


def read_share(level, path, failures):
    """The level's ir_drop_pct from its locked limits file, or None."""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{level}: no readable limits file at {path} ({error})")
        return None
    if limits.get("kind") != "block":
        failures.append(f"{level}: {path} is not a block's limits file")
        return None
    share = (limits.get("limits") or {}).get("ir_drop_pct")
    if not number(share) or share <= 0:
        failures.append(f"{level}: {path} gives no ir_drop_pct under [limits]")
        return None
    return float(share)


def read_level(level, path, failures):
    """Rails {name: (percent, limit, mV, where)}, power in mW, notes and inputs of one level's report."""
    if not Path(path).is_file():
        failures.append(f"{level}: no sign-off report at {path}")
        return None
    try:
        report = json.loads(Path(path).read_text())
        checks = report["checks"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        failures.append(f"{level}: {path} is not a sign-off report ({error})")
        return None
    if report.get("top") != level:
        failures.append(f"{level}: {path} is the report of {report.get('top')!r}")
        return None
    found = {"path": path, "verdict": report.get("verdict"), "rails": {}, "inputs": report.get("inputs") or {}}
    for check in ("power", "ir"):
        status = (checks.get(check) or {}).get("status")
        if check in (report.get("not_run") or []) or status not in ("pass", "fail"):
            failures.append(f"{level}: the check {check} did not run (status {status})")
    for figure in ("power_mw", "ir_drop_pct"):
        if not number(figures.get(figure)):
            failures.append(f"{level}: the report has no figure {figure}")
    found["power_mw"] = figures.get("power_mw")
    found["ir_drop_pct"] = figures.get("ir_drop_pct")
    found["power_notes"] = (checks.get("power") or {}).get("notes") or []

    # RAILS
    for item in (checks.get("ir") or {}).get("items") or []:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        parsed = DROP_ITEM.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not parsed:
            failures.append(f"{level}: drop/{rail} has no figure ({item.get('status')}: {item.get('text', '')[:80]})")
            continue
        found["rails"][rail] = (float(parsed[1]), float(parsed[2]), float(parsed[3]), parsed[4])
    for rail in RAILS:
        if rail not in found["rails"]:
            failures.append(f"{level}: no drop on the rail {rail}")
    worst = max((values[0] for values in found["rails"].values()), default=None)
    if worst is not None and number(found["ir_drop_pct"]) and abs(worst - found["ir_drop_pct"]) > 0.001 * max(1.0, worst):
        failures.append(f"{level}: ir_drop_pct {found['ir_drop_pct']:.4g} is not the worst rail's {worst:.4g}")
    return found


# COMMAND LINE
parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--slice-limits", default=f"signoff/{SLICE}.limits.toml", help="the slice's locked limits")
parser.add_argument("--top-limits", default=f"signoff/{TOP}.limits.toml", help="the top's locked limits")
parser.add_argument("--report", required=True, help="file that receives the printed report")
options = parser.parse_args()

lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text)


def finish():
    for failure in failures:
        say(f"FAIL {failure}")
    say("IRSUM FAIL" if failures else "IRSUM PASS")
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# SHARES
for level, path in ((SLICE, options.slice_limits), (TOP, options.top_limits)):
    share = read_share(level, path, failures)
    if share is not None:
        SHARE_PERCENT[level] = share
if len(SHARE_PERCENT) < 2:
    finish()
say(f"IR SUM  static drop per rail, {SLICE} and {TOP} added, at most {TOTAL_LIMIT_PERCENT:.1f} %; "
    f"shares {SLICE} {SHARE_PERCENT[SLICE]:.1f} %, {TOP} {SHARE_PERCENT[TOP]:.1f} % "
    f"({options.slice_limits}, {options.top_limits})")
if sum(SHARE_PERCENT.values()) > TOTAL_LIMIT_PERCENT + 1e-9:
    failures.append(f"the locked shares add to {sum(SHARE_PERCENT.values()):g} %, over {TOTAL_LIMIT_PERCENT:g} %")
    finish()
slice_level = read_level(SLICE, options.slice, failures)
top_level = read_level(TOP, options.top, failures)
for level, found in ((SLICE, slice_level), (TOP, top_level)):
    if found:
        say(f"{level:<10}{found['path']} (verdict {found['verdict']})")
if failures or not slice_level or not top_level:
    finish()

# LIMIT THAT EACH REPORT APPLIED
# A report judged against another limit comes from before the shares were last locked. The sum
# is still printed, and the report fails at the end.
stale = []
for level, found in ((SLICE, slice_level), (TOP, top_level)):
    for rail, values in sorted(found["rails"].items()):
        if abs(values[1] - SHARE_PERCENT[level]) > 1e-6:
            stale.append(f"{level}: drop/{rail} was judged against {values[1]:g} %, the locked limit is "
                         f"{SHARE_PERCENT[level]:g} %, so the report is older than the limits")

# SAME SLICE AT BOTH LEVELS
# The top counts each slice copy with the power of the slice run that it found on the same GDS.
# Another slice run would give the top's drop a different current from the slice's own.
noted = [float(match[1]) for note in top_level["power_notes"] if (match := BLOCK_POWER_NOTE.search(note))]
if not noted:
    failures.append(f"{TOP}: the power check does not state the power that each {SLICE} counts with")
elif abs(noted[0] - slice_level["power_mw"]) > 0.002 * slice_level["power_mw"]:
    failures.append(f"{TOP}: counts each {SLICE} at {noted[0]:g} mW, the slice report gives {slice_level['power_mw']:.4g} mW")
for path, digest in slice_level["inputs"].items():
    if path.endswith(".gds") and path in top_level["inputs"] and top_level["inputs"][path] != digest:
        failures.append(f"{path} differs between the two reports")
if failures:
    failures.extend(stale)
    finish()

# SUM PER RAIL
say()
say(f"{'rail':<6}{SLICE + ' %':>13}{TOP + ' %':>11}{'sum %':>8}{'limit %':>9}{'margin %':>10}{'supply V':>10}")
sums = {}
for rail in sorted(set(slice_level["rails"]) | set(top_level["rails"])):
    if rail not in slice_level["rails"] or rail not in top_level["rails"]:
        failures.append(f"the rail {rail} is in one report only")
        continue
    low, high = slice_level["rails"][rail], top_level["rails"][rail]
    # The drops add as shares only on one supply; the mV figures carry three digits.
    supplies = [values[2] / values[0] / 10 for values in (low, high) if values[0] > 0]
    if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.02 * max(supplies):
        failures.append(f"{rail}: the levels' drops are shares of {supplies[0]:.3f} V and {supplies[1]:.3f} V")
    sums[rail] = low[0] + high[0]
    supply = f"{max(supplies):.3f}" if supplies else "-"
    say(f"{rail:<6}{low[0]:>13.4f}{high[0]:>11.4f}{sums[rail]:>8.4f}{TOTAL_LIMIT_PERCENT:>9.2f}"
        f"{TOTAL_LIMIT_PERCENT - sums[rail]:>10.4f}{supply:>10}")
    if sums[rail] > TOTAL_LIMIT_PERCENT:
        failures.append(f"{rail}: the levels' drops add to {sums[rail]:.4g} %, over {TOTAL_LIMIT_PERCENT:g} %")

# SHARE PER LEVEL
say()
say(f"{'level':<10}{'share %':>9}{'sign-off limit %':>18}{'worst drop %':>14}{'used of share %':>17}  worst place")
used = {}
for level, found in ((SLICE, slice_level), (TOP, top_level)):
    rail = max(found["rails"], key=lambda name: found["rails"][name][0])
    drop, limit, _, where = found["rails"][rail]
    used[level] = 100.0 * drop / SHARE_PERCENT[level]
    say(f"{level:<10}{SHARE_PERCENT[level]:>9.2f}{limit:>18.4g}{drop:>14.4f}{used[level]:>17.1f}  {rail} at {where}")
    if drop > SHARE_PERCENT[level]:
        failures.append(f"{level}: drops {drop:.4g} % on {rail}, over its share of {SHARE_PERCENT[level]:g} %")

# SPLIT AGAINST POWER
# The top's power counts its slice copies, so its own part is what is left without them. The top's
# grid carries the whole workload's current and each slice's grid one slice's.
top_own = top_level["power_mw"] - SLICE_COPIES * slice_level["power_mw"]
slices_mw = SLICE_COPIES * slice_level["power_mw"]
total = top_own + slices_mw
if top_own <= 0:
    failures.append(f"{TOP}: its power {top_level['power_mw']:.4g} mW leaves nothing beside {SLICE_COPIES} slices")
    failures.extend(stale)
    finish()
drop = {level: max(values[0] for values in found["rails"].values()) for level, found in ((SLICE, slice_level), (TOP, top_level))}
carried = {SLICE: slice_level["power_mw"], TOP: total}
say()
say(f"workload power {total:.2f} mW: {TOP} own {top_own:.2f} mW, {SLICE_COPIES} x {SLICE} {slice_level['power_mw']:.2f} mW")
say(f"{'level':<10}{'power %':>9}{'drop %':>9}{'grid carries mW':>17}{'drop % per mW':>15}{'mW at share':>13}{'times':>7}")
for level, power in ((SLICE, slices_mw), (TOP, top_own)):
    per_mw = drop[level] / carried[level]
    at_share = SHARE_PERCENT[level] / per_mw if per_mw > 0 else float("inf")
    say(f"{level:<10}{100 * power / total:>9.1f}{100 * drop[level] / sum(drop.values()):>9.1f}"
        f"{carried[level]:>17.2f}{per_mw:>15.5f}{at_share:>13.1f}{at_share / carried[level]:>7.2f}")
say("power % is the level's part of the workload; drop % its part of the summed worst drops;")
say("mW at share is the power its grid could carry, at the measured drop per mW, up to its share")

# CONCLUSION
say()
headroom = min(SHARE_PERCENT[level] / drop[level] if drop[level] > 0 else float("inf") for level in (SLICE, TOP))
fits = all(drop[level] <= SHARE_PERCENT[level] for level in (SLICE, TOP))
worst_sum = max(sums.values()) if sums else float("nan")
if fits:
    say(f"The measured drops fit the {SHARE_PERCENT[SLICE]:.1f} %/{SHARE_PERCENT[TOP]:.1f} % split: {SLICE} uses "
        f"{used[SLICE]:.0f} % of its share and {TOP} {used[TOP]:.0f} %, and the worst rail sums to "
        f"{worst_sum:.3f} % of {TOTAL_LIMIT_PERCENT:.1f} %. Both levels stay within their shares up to "
        f"{headroom:.2f} times the workload's power.")
else:
    say(f"The measured drops do not fit the {SHARE_PERCENT[SLICE]:.1f} %/{SHARE_PERCENT[TOP]:.1f} % split: {SLICE} uses "
        f"{used[SLICE]:.0f} % of its share and {TOP} {used[TOP]:.0f} %, and the worst rail sums to "
        f"{worst_sum:.3f} % of {TOTAL_LIMIT_PERCENT:.1f} %.")
failures.extend(stale)
finish()
