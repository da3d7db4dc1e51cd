import argparse
import hashlib
import json
import math
import os
import sys

# Flow lists from the finish stage, sign-off's from timing/func/CORNER/sta.tsv.
# Setup is compared at the slow corner and hold at the fast one.
CHECKS = (
    ("setup", "finish.setup_slow.tsv", "SS", "max"),
    ("hold", "finish.hold_fast.tsv", "FF", "min"),
)


class Fault(Exception):
    pass


def read_flow(path):
    if not os.path.isfile(path):
        raise Fault(f"missing {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Fault(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[0])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed slack '{fields[0]}'")
            if not math.isfinite(slack):
                raise Fault(f"{path}:{number}: slack {fields[0]}")
            # An endpoint in several path groups keeps its worst slack.
            name = fields[1]
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise Fault(f"{path} lists no endpoint")
    return slacks


def read_signoff(path, side):
    if not os.path.isfile(path):
        raise Fault(f"missing {path}")
    slacks = {}
    worst = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Fault(f"{path}:{number}: unparsed slack line")
                if fields[1] != side:
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Fault(f"{path}:{number}: unparsed slack '{fields[4]}'")
                name = fields[5]
                slacks[name] = min(slack, slacks.get(name, slack))
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                worst = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Fault(f"{path} has no end line, so the run did not finish")
    if not slacks or worst is None:
        raise Fault(f"{path} has no {side} slacks")
    if abs(min(slacks.values()) - worst) > 1e-6:
        raise Fault(f"{path}: worst {side} slack {worst} is not the least listed")
    return slacks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Both timers must have read the same layout.
def same_layout(def_path, signoff_dir):
    report = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(def_path):
        raise Fault(f"missing {def_path}")
    if not os.path.isfile(report):
        raise Fault(f"missing {report}")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = [value for name, value in inputs.items() if name.endswith("/finish.def")]
    if len(recorded) != 1:
        raise Fault(f"{report} records {len(recorded)} finish.def inputs, not one")
    if recorded[0] != sha256(def_path):
        raise Fault(f"{def_path} is not the layout that {signoff_dir} timed")


def compare(level, check, flow, signoff, count, tolerance, pessimistic, lines):
    worst_flow = sorted(flow, key=lambda name: (flow[name], name))[:count]
    worst_signoff = sorted(signoff, key=lambda name: (signoff[name], name))[:count]
    chosen = sorted(set(worst_flow) | set(worst_signoff))
    unmatched = [name for name in chosen if name not in flow or name not in signoff]
    differences = {name: 1000.0 * (flow[name] - signoff[name]) for name in chosen if name not in unmatched}
    failed = False

    label = f"{level} {check}"
    lines.append(f"{label} endpoints {len(chosen)} matched {len(differences)} unmatched {len(unmatched)}")
    for name in unmatched[:10]:
        side = "flow" if name not in flow else "sign-off"
        lines.append(f"{label} unmatched {name} (not in the {side} list)")
    if unmatched:
        failed = True
    if not differences:
        lines.append(f"{label} nothing to compare FAIL")
        return True

    values = list(differences.values())
    mean = sum(values) / len(values)
    mean_size = sum(abs(value) for value in values) / len(values)
    largest = max(values, key=abs)
    lines.append(f"{label} flow minus sign-off ps mean {mean:+.2f} mean_abs {mean_size:.2f} max_abs {abs(largest):.2f}"
                 f" most_optimistic {max(values):+.2f} most_pessimistic {min(values):+.2f}")
    for name in worst_signoff[:3]:
        if name in differences:
            lines.append(f"{label} worst sign-off {1000.0 * signoff[name]:+.2f} ps flow {1000.0 * flow[name]:+.2f}"
                         f" difference {differences[name]:+.2f} {name}")
    for name in sorted(differences, key=lambda name: -abs(differences[name]))[:5]:
        lines.append(f"{label} largest {differences[name]:+.2f} ps flow {1000.0 * flow[name]:+.2f}"
                     f" sign-off {1000.0 * signoff[name]:+.2f} {name}")
    # A flow that reads better than sign-off is held to the tolerance, and
    # one that reads worse to the pessimistic tolerance.
    beyond = [name for name in differences if differences[name] > tolerance or differences[name] < -pessimistic]
    failed = failed or bool(beyond)
    lines.append(f"{label} beyond +{tolerance:g}/-{pessimistic:g} ps {len(beyond)} unmatched {len(unmatched)}"
                 f" {'FAIL' if failed else 'PASS'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "FLOW_DIR", "DEF", "SIGNOFF_DIR"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--pessimistic-tolerance", type=float, help="ps, where the flow reads worse; default the tolerance")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pessimistic = arguments.tolerance if arguments.pessimistic_tolerance is None else arguments.pessimistic_tolerance
    lines = []
    failed = False
    if arguments.tolerance < 0 or pessimistic < 0 or arguments.count < 1:
        lines.append("TIMER bad tolerance or count FAIL")
        failed = True
    for name, flow_dir, def_path, signoff_dir in arguments.level:
        try:
            same_layout(def_path, signoff_dir)
            for check, flow_file, corner, side in CHECKS:
                flow = read_flow(os.path.join(flow_dir, flow_file))
                signoff = read_signoff(os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv"), side)
                if compare(name, f"{check} {corner}", flow, signoff, arguments.count, arguments.tolerance, pessimistic, lines):
                    failed = True
        except (Fault, OSError, ValueError) as error:
            lines.append(f"{name} error {error} FAIL")
            failed = True

    lines.append(f"TIMER {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
