import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="compare the block's Liberty models with its netlist at the ports")
parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "NETLIST", "MODEL"),
                    help="port slacks of one corner, timed on the netlist and on the model")
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--output-hold", type=float, required=True,
                    help="ps by which hold at an output may read better on the model")
parser.add_argument("--report", help="also write the report here")
arguments = parser.parse_args()

lines = []
problems = []
checks = ("setup rise", "setup fall", "hold rise", "hold fall")


def say(text=""):
    lines.append(text)
    print(text)


def finish():
    for problem in problems[:40]:
        say(problem)
    if len(problems) > 40:
        say(f"and {len(problems) - 40} more")
    if problems:
        say(f"views_check: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    else:
        say(f"views_check: PASS, every port within its tolerance at {len(arguments.pair)} corners, "
            f"and the abstract has every port")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


def fail(text):
    problems.append(text)
    finish()


def value(text):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    return float(text)


# one line a port: name, direction and four slacks in ps
def read_slacks(path, side, corner):
    try:
        with open(path) as table:
            rows = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != f"# {side} {corner}":
        fail(f"{path}: the first line is not '# {side} {corner}'")
    ports = {}
    number = re.compile(r"-?INF|-?\d+(\.\d+)?")
    for line_number, row in enumerate(rows[1:], 2):
        fields = row.split()
        clock = fields[2:] == ["clock"]
        if len(fields) not in (3, 6) or fields[1] not in ("input", "output") or \
                not (clock or len(fields) == 6 and all(number.fullmatch(field) for field in fields[2:])):
            fail(f"{path}:{line_number}: unparsed line: {row}")
        if fields[0] in ports:
            fail(f"{path}:{line_number}: port {fields[0]} twice")
        ports[fields[0]] = (fields[1], None if clock else [value(field) for field in fields[2:]])
    if not ports:
        fail(f"{path}: no port")
    return ports


# ports timed both ways
say(f"slack at each port under the view SDC, model against netlist, tolerance {arguments.tolerance:g} ps")
say(f"The model's clock-to-output arcs hold the latest arrival alone, so hold at an output may read up to "
    f"{arguments.output_hold:g} ps better on it.")
say()
say("corner  ports  timed  largest setup difference            largest hold difference")
all_ports = None
for corner, netlist_path, model_path in arguments.pair:
    netlist = read_slacks(netlist_path, "netlist", corner)
    model = read_slacks(model_path, "model", corner)
    if all_ports is None:
        all_ports = netlist
    for name in sorted(set(netlist) ^ set(model)):
        problems.append(f"{corner} {name}: only in the {'netlist' if name in netlist else 'model'}")
    timed = 0
    largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for name in sorted(set(netlist) & set(model)):
        netlist_direction, netlist_slacks = netlist[name]
        model_direction, model_slacks = model[name]
        if netlist_direction != model_direction:
            problems.append(f"{corner} {name}: {netlist_direction} in the netlist, {model_direction} in the model")
            continue
        if netlist_slacks is None or model_slacks is None:
            if netlist_slacks != model_slacks:
                problems.append(f"{corner} {name}: a clock on one side only")
            continue
        for check, expected, found in zip(checks, netlist_slacks, model_slacks):
            kind = check.split()[0]
            if math.isinf(expected) or math.isinf(found):
                if expected != found:
                    problems.append(f"{corner} {name} {check}: model {found:.2f} ps, netlist {expected:.2f} ps, "
                                    f"differs in being timed")
                continue
            timed += 1
            difference = found - expected
            if abs(difference) > abs(largest[kind][0]):
                largest[kind] = (difference, f"{name} {check}")
            allowed = arguments.tolerance
            if kind == "hold" and netlist_direction == "output" and difference > 0:
                allowed = arguments.output_hold
            if abs(difference) > allowed:
                problems.append(f"{corner} {name} {check}: model {found:.2f} ps, netlist {expected:.2f} ps, "
                                f"differs by {difference:+.2f} ps")
    if timed == 0:
        problems.append(f"{corner}: no port is timed")
    setup = f"{largest['setup'][0]:+6.2f} {largest['setup'][1]}"
    hold = f"{largest['hold'][0]:+6.2f} {largest['hold'][1]}"
    say(f"{corner:6s}  {len(netlist):5d}  {timed:5d}  {setup:36s}  {hold}")
say()

# abstract: every port a pin on the die's edge, supply pins on M9
try:
    with open(arguments.lef) as source:
        lef = source.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.lef}: {error}")
size = None
pins = {}
pin = None
in_port = False
in_obstruction = False
layer = None
obstruction_layers = []
for line_number, row in enumerate(lef, 1):
    words = row.replace(";", " ").split()
    if not words or words[0].startswith("#"):
        continue
    if in_obstruction:
        if words[0] == "LAYER":
            obstruction_layers.append(words[1])
        elif words[0] == "END":
            in_obstruction = False
        elif words[0] != "RECT":
            fail(f"{arguments.lef}:{line_number}: unparsed line: {row.strip()}")
        continue
    if pin is not None:
        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                pins[pin]["shapes"].append((layer, [float(word) for word in words[1:]]))
            elif words == ["END"]:
                in_port = False
            else:
                fail(f"{arguments.lef}:{line_number}: unparsed line: {row.strip()}")
        elif words[0] in ("DIRECTION", "USE") and len(words) == 2:
            pins[pin][words[0].lower()] = words[1]
        elif words == ["PORT"]:
            in_port = True
            layer = None
        elif words == ["END", pin]:
            pin = None
        else:
            fail(f"{arguments.lef}:{line_number}: unparsed line: {row.strip()}")
        continue
    if words[0] == "PIN" and len(words) == 2:
        pin = words[1]
        pins[pin] = {"shapes": []}
    elif words == ["OBS"]:
        in_obstruction = True
    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
        size = (float(words[1]), float(words[3]))
    elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS") or \
            words in (["MACRO", arguments.top], ["END", "UNITS"], ["END", arguments.top], ["END", "LIBRARY"]):
        continue
    else:
        fail(f"{arguments.lef}:{line_number}: unparsed line: {row.strip()}")

if size is None:
    fail(f"{arguments.lef}: no SIZE")
width, height = size
edges = 0
signal_layers = {f"M{level}" for level in range(1, 8)}
for name, found in sorted(pins.items()):
    if name in ("VDD", "VSS"):
        wanted = "POWER" if name == "VDD" else "GROUND"
        if found.get("use") != wanted or not found["shapes"] or {layer for layer, box in found["shapes"]} != {"M9"}:
            problems.append(f"lef: {name} is not a {wanted.lower()} pin on M9 alone")
        continue
    if name not in all_ports:
        problems.append(f"lef: pin {name} is no port of the netlist")
        continue
    if found.get("direction", "").lower() != all_ports[name][0]:
        problems.append(f"lef: pin {name} is {found.get('direction')}, the port {all_ports[name][0]}")
    on_edge = any(layer in signal_layers and (min(box[0], box[2]) <= 1e-3 or min(box[1], box[3]) <= 1e-3
                                              or max(box[0], box[2]) >= width - 1e-3
                                              or max(box[1], box[3]) >= height - 1e-3)
                  for layer, box in found["shapes"])
    if not on_edge:
        problems.append(f"lef: pin {name} has no shape on a signal layer at the die's edge")
    else:
        edges += 1
for name in sorted(set(all_ports) - set(pins)):
    problems.append(f"lef: port {name} has no pin")
for name in ("VDD", "VSS"):
    if name not in pins:
        problems.append(f"lef: no {name} pin")
if not obstruction_layers:
    problems.append("lef: no obstruction")
say(f"abstract {width:g} by {height:g} um, {edges} signal pins on the edge, obstructions on "
    f"{' '.join(sorted(set(obstruction_layers), key=lambda name: (len(name), name)))}")
finish()
