import os
import re

# USED SPARES
# A metal-only change lists the spare cells that it used, one row for each
# connected pin, in the file that SPARES_USED names. Without that name no
# spare counts as used, as in release 2.1.
HEADER = ["group", "cell", "master", "pin", "net"]
SPARE_NAME = re.compile(r"spare_g(\d+)_[a-z]+\d*")


def router_name(text):
    """A Verilog name as the router and the timer give it: escaped names lose their backslash and
    keep their brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:])
    return text


class UsedSpares:
    def __init__(self, path=None):
        self.path = os.environ.get("SPARES_USED", "") if path is None else path
        self.cells = {}        # full instance name: (group, master, {pin: net})
        self.faults = []
        self.judged = set()
        if self.path:
            self.read()

    def __bool__(self):
        return bool(self.path)

    def read(self):
        try:
            with open(self.path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.faults.append(f"the list of used spares {self.path} cannot be read: {error.strerror}")
            return
        if not lines or lines[0].split("\t") != HEADER:
            self.faults.append(f"{self.path}: the header is not {' '.join(HEADER)}")
            return
        for number, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            fields = line.split("\t")
            named = SPARE_NAME.fullmatch(fields[1].rsplit("/", 1)[-1]) if len(fields) == 5 else None
            if not named or "" in fields or named[1] != fields[0]:
                self.faults.append(f"{self.path}:{number}: unreadable row: {line[:80]}")
                continue
            group, cell, master, pin, net = fields
            _, listed_master, pins = self.cells.setdefault(cell, (group, master, {}))
            if listed_master != master:
                self.faults.append(f"{self.path}:{number}: {cell} is listed as {listed_master} and as {master}")
            if pin in pins:
                self.faults.append(f"{self.path}:{number}: {cell}/{pin} is listed twice")
            pins[pin] = net
        if not self.cells:
            self.faults.append(f"{self.path} lists no cell")

    def judge(self, name, master, nets):
        """Kind of a cell named as a spare: spare while every connected pin is on its group's tie net
        and the list leaves it out, used when the list gives it exactly the nets that it has, and
        otherwise fault, with the reason. Nets map each connected pin to its net, in the module of
        the cell, so the tie net carries no path."""
        named = SPARE_NAME.fullmatch(name.rsplit("/", 1)[-1])
        if not named:
            return "fault", f"{name} is not named as a spare cell"
        tie = f"spare_g{named[1]}_tie"
        tied = set(nets.values()) == {tie}
        if name not in self.cells:
            if tied:
                return "spare", None
            on = sorted(set(nets.values()) - {tie})[:4]
            return "fault", f"{name} is off its tie net {tie} (on {on}) and is not listed as used"
        self.judged.add(name)
        if tied:
            return "fault", f"{name} is listed as used and every pin of it is still on {tie}"
        _, listed_master, listed = self.cells[name]
        faults = []
        if master != listed_master:
            faults.append(f"{name} is {master}, listed as {listed_master}")
        for pin in sorted(set(nets) | set(listed)):
            if pin not in nets:
                faults.append(f"{name}/{pin} is open, listed on {listed[pin]}")
            elif pin not in listed:
                faults.append(f"{name}/{pin} is on {nets[pin]} and not in the list")
            elif nets[pin] != listed[pin]:
                faults.append(f"{name}/{pin} is on {nets[pin]}, listed on {listed[pin]}")
        if faults:
            return "fault", "; ".join(faults)
        return "used", None

    def missing(self):
        """Listed cells that no judged cell matched."""
        return [f"{cell} is listed as used and is no spare cell of the netlist"
                for cell in sorted(set(self.cells) - self.judged)]
