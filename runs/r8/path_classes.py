"""Worst endpoint of each path class in a sign-off run's timing tables.

usage: path_classes.py TIMING_DIR

Reads TIMING_DIR/MODE/CORNER/sta.tsv of `signoff run` (its slack, macro_pin and port rows) and
prints, for each mode and corner, the worst setup and hold slack of each class: paths that end
or start at a port, at a macro pin, at a scan input (SI), between core_clk and tck registers,
and all other register paths. The tck side of a crossing is taken as the registers under jtag_tap. A run with no sta.tsv, or a table without slack rows, fails.
"""
import collections
import pathlib
import sys

TCK_PREFIX = "jtag_tap."


def classify(end, start, macro_pins, ports):
    if end in ports or start in ports:
        return "ports"
    if end in macro_pins or start in macro_pins:
        return "macro pins"
    if end.endswith("/SI"):
        return "shift (SI)"
    if end.startswith(TCK_PREFIX) != start.startswith(TCK_PREFIX):
        return "crossings"
    return "registers"


def main():
    root = pathlib.Path(sys.argv[1])
    tables = sorted(root.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"path_classes: no sta.tsv below {root}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        macro_pins, ports, slacks = set(), set(), []
        for line in table.read_text().splitlines():
            row = line.split("\t")
            if row[0] == "macro_pin":
                macro_pins.add(row[1])
            elif row[0] == "port":
                ports.add(row[1])
            elif row[0] == "slack":
                slacks.append(row)
        if not slacks:
            sys.exit(f"path_classes: no slack rows in {table}")
        worst = collections.OrderedDict()
        for row in slacks:
            kind = "setup" if row[1] == "max" else "hold"
            value, end, start = float(row[4]), row[5], row[6]
            key = (kind, classify(end, start, macro_pins, ports))
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, start, end)
        for (kind, cls), (value, start, end) in sorted(worst.items()):
            print(f"{mode:13s} {corner:3s} {kind:5s} {cls:11s} {value * 1000:9.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
