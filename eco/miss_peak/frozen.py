#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration.

The exceptions are the ECO stage's own report: every start cell that the
change removed and every register that it added to a clock tree.
"""

import argparse
import sys

BEGIN_MARK = "# BEGIN FROZEN TABLE"
END_MARK = "# END FROZEN TABLE"


def table(report_path, start):
    removed = []
    sinks = []
    with open(report_path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "removed":
                removed.append(words[1])
            elif len(words) == 2 and words[0] == "sink":
                sinks.append(words[1])
    if not removed or not sinks:
        raise SystemExit("frozen: %s lists no removed cell or no added sink" % report_path)

    lines = [
        BEGIN_MARK,
        "# Written by eco/miss_peak/frozen.py from the ECO stage's report.",
        "[frozen]",
        'start = "%s"' % start,
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "removed: the gates of the old read cones of the ring node\'s output registers, '
        'head_q and spare_q bits 6 to 0, which the ECO replaces; added sinks: the %d new registers, '
        'each on a leaf of the clock that drives it in the synthesized netlist"' % len(sinks),
        "except = [",
    ]
    lines += ['  "%s",' % name for name in removed + sinks]
    lines += ["]", END_MARK]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ECO stage's eco.rpt")
    parser.add_argument("--start", required=True, help="start layout that the table names")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
    arguments = parser.parse_args()

    text = open(arguments.toml).read()
    if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
        raise SystemExit("frozen: %s needs one '%s' and one '%s' line" % (arguments.toml, BEGIN_MARK, END_MARK))
    head, rest = text.split(BEGIN_MARK)
    old, tail = rest.split(END_MARK)
    if tail.startswith("\n"):
        tail = tail[1:]
    new_text = head + table(arguments.report, arguments.start) + tail
    if arguments.check:
        if new_text != text:
            print("frozen: the [frozen] table of %s differs from %s; run eco/miss_peak/frozen.py" % (
                arguments.toml, arguments.report), file=sys.stderr)
            sys.exit(1)
        print("FROZEN table matches %s" % arguments.report)
        return
    with open(arguments.toml, "w") as out:
        out.write(new_text)
    print("FROZEN table written to %s" % arguments.toml)


if __name__ == "__main__":
    main()
