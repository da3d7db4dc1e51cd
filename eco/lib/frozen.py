#!/usr/bin/env python3
import argparse
import json
import sys

BEGIN_MARK = "# BEGIN FROZEN TABLE"
END_MARK = "# END FROZEN TABLE"
KEEP = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# M8 and M9 carry the supply grid alone. Sign-off files a via under every
# layer that it spans, so V8 holds the cuts between the two, and M8 also
# holds the V7 cuts that come up from M7. Nothing is drawn on V9.
LAYERS = ["M8", "V8", "M9"]

NET_KINDS = ("changed", "new", "released")


def read_report(path):
    sinks, used = [], set()
    nets = {kind: set() for kind in NET_KINDS}
    stage_count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "sink" and len(words) == 2:
                sinks.append(words[1])
            elif kind == "used" and len(words) == 3:
                used.add(words[1])
            elif kind in ("changed", "new") and len(words) == 2:
                nets[kind].add(words[1])
            elif kind == "released" and len(words) >= 4 and words[2] == "over":
                nets[kind].add(words[1])
            elif kind == "nets_rerouted" and len(words) == 2 and words[1].isdigit():
                stage_count = int(words[1])
            elif kind in ("sink", "used", "changed", "new", "released", "nets_rerouted"):
                raise SystemExit("frozen: %s:%d does not read as a '%s' line: %s" % (path, number, kind, line.strip()))

    if not sinks:
        raise SystemExit("frozen: %s names no added clock sink" % path)
    strays = [name for name in sinks if name not in used]
    if strays:
        raise SystemExit("frozen: %s adds clock sinks that are not used spares: %s" % (path, " ".join(strays)))
    if stage_count is None:
        raise SystemExit("frozen: %s gives no nets_rerouted line" % path)
    listed = set().union(*nets.values())
    if stage_count > len(listed):
        raise SystemExit("frozen: %s counts %d rerouted nets and names only %d" % (path, stage_count, len(listed)))
    return sinks, nets, listed


def table(report_path, start, change):
    sinks, nets, listed = read_report(report_path)
    reason = ("added sinks: the spare flops that %s uses (%s), each clocked from the nearest "
              "ring_clk leaf in place of its group's tie net" % (change, ", ".join(sinks)))
    counts = ", ".join("%d %s" % (len(nets[kind]), kind) for kind in NET_KINDS)
    lines = [
        BEGIN_MARK,
        "# Written by eco/lib/frozen.py from the ECO stage's report.",
        "[frozen]",
        "start = %s" % json.dumps(start),
        "keep = %s" % json.dumps(KEEP),
        "layers = %s" % json.dumps(LAYERS),
        "reason = %s" % json.dumps(reason),
        "except = [",
    ]
    lines += ["  %s," % json.dumps(name) for name in sinks]
    lines += [
        "]",
        "",
        "# The nets that the stage routed: %s, %d in all, each counted once." % (counts, len(listed)),
        "[[goal]]",
        'figure = "nets_rerouted"',
        "max = %d" % len(listed),
        END_MARK,
    ]
    return "\n".join(lines) + "\n"


def replaced(path, block):
    text = open(path).read()
    if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
        raise SystemExit("frozen: %s needs one '%s' and one '%s' line" % (path, BEGIN_MARK, END_MARK))
    head, rest = text.split(BEGIN_MARK)
    _, tail = rest.split(END_MARK)
    if tail.startswith("\n"):
        tail = tail[1:]
    return text, head + block + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ECO stage's eco.rpt")
    parser.add_argument("--start", required=True, help="start layout that the table names")
    parser.add_argument("--change", required=True, help="the change, as the reason names it")
    parser.add_argument("--toml", required=True, action="append", help="a configuration to write; may be repeated")
    parser.add_argument("--check", action="store_true", help="fail if a configuration differs, write nothing")
    arguments = parser.parse_args()

    block = table(arguments.report, arguments.start, arguments.change)
    stale = []
    for path in arguments.toml:
        text, new_text = replaced(path, block)
        if arguments.check:
            if new_text != text:
                stale.append(path)
            continue
        if new_text != text:
            with open(path, "w") as out:
                out.write(new_text)
        print("FROZEN table written to %s" % path)
    if stale:
        print("frozen: the [frozen] table of %s differs from %s; run make eco-frozen-table" % (
            " and ".join(stale), arguments.report), file=sys.stderr)
        sys.exit(1)
    if arguments.check:
        print("FROZEN tables of %s match %s" % (" and ".join(arguments.toml), arguments.report))


if __name__ == "__main__":
    main()
