import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the stitcher's scan_chains.txt")
parser.add_argument("--report", help="also write the report here")
parser.add_argument("--def", dest="def_file", help="write the traced chains here as a DEF SCANCHAINS section")
parser.add_argument("--table", help="write the traced chains here as a plain table")
parser.add_argument("--sync-first", default="*sync*.stage1*",
                    help="names of synchronizer first stages, which must not end a chain")
parser.add_argument("--tap", default="clock_tap_*", help="names of the clock trunk's tap buffers")
parser.add_argument("--branch", default=r"clknet_\d+_\d+__leaf_clock_tap_\S+_out",
                    help="names of the nets at the last level of a tap's tree, each the root of a branch")
arguments = parser.parse_args()

lines = []
problems = []


def say(text=""):
    lines.append(text)
    print(text)


def finish():
    if problems:
        for problem in problems[:40]:
            say(f"  {problem}")
        if len(problems) > 40:
            say(f"  and {len(problems) - 40} more")
        say(f"scan_report: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if problems else 0)


def fail(text):
    problems.append(text)
    finish()


def clean(name):
    return name[1:].rstrip() if name.startswith("\\") else name


try:
    with open(arguments.netlist) as source:
        text = source.read()
except OSError as error:
    fail(f"cannot read the netlist: {error}")

# statements, with escaped names kept whole
token = re.compile(r"\\\S+\s|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", re.S)
statements = []
current = []
for match in token.finditer(text):
    piece = match.group(0)
    if piece.startswith("//") or piece.startswith("/*"):
        current.append(" ")
    elif piece == ";":
        statements.append("".join(current).strip())
        current = []
    else:
        current.append(piece)
if "".join(current).strip() not in ("", "endmodule"):
    fail("the netlist does not end with a statement")

name_pattern = r"\\\S+(?:\s|$)|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
constant_pattern = r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
module_statement = re.compile(r"module\s+(\S+)\s*\(.*\)", re.S)
declaration_statement = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", re.S)
assign_statement = re.compile(rf"assign\s+({name_pattern})\s*=\s*({name_pattern}|{constant_pattern})\s*", re.S)
instance_statement = re.compile(rf"([A-Za-z_][\w$]*)\s+({name_pattern})\s*\((.*)\)", re.S)
connection = re.compile(r"\s*\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
element = re.compile(rf"\s*({name_pattern}|{constant_pattern})\s*(,|$)", re.S)

# ports, instances and connections
modules = []
ports = {}
instances = {}
loads = {}
drivers = {}
aliases = {}
output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
unparsed = []
for statement in statements:
    if not statement:
        continue
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if match := module_statement.fullmatch(statement):
        modules.append(match.group(1))
        continue
    if match := declaration_statement.fullmatch(statement):
        kind, high, low, names = match.groups()
        for name in names.split(","):
            name = clean(name.strip())
            if kind == "wire":
                continue
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
        continue
    if match := assign_statement.fullmatch(statement):
        aliases[clean(match.group(1))] = clean(match.group(2))
        continue
    match = instance_statement.fullmatch(statement)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "reg", "assign"):
        unparsed.append(statement)
        continue
    cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
    pins = {}
    position = 0
    body = body.strip()
    while position < len(body):
        pin = connection.match(body, position)
        if not pin:
            break
        pins[pin.group(1)] = pin.group(2)
        position = pin.end()
    if position < len(body):
        unparsed.append(statement)
        continue
    nets = {}
    for pin, expression in pins.items():
        if expression.startswith("{"):
            parts = []
            inner = expression[1:-1].strip()
            place = 0
            while place < len(inner):
                part = element.match(inner, place)
                if not part:
                    break
                parts.append(clean(part.group(1)))
                place = part.end()
            if place < len(inner):
                unparsed.append(statement)
                break
            for index, net in enumerate(parts):
                nets[f"{pin}[{len(parts) - 1 - index}]"] = net
        elif expression:
            nets[pin] = clean(expression)
    else:
        if name in instances:
            unparsed.append(f"second instance named {name}")
        instances[name] = (cell, nets)
        for pin, net in nets.items():
            if re.fullmatch(constant_pattern, net):
                continue
            if pin.split("[")[0] in output_pins:
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))

if unparsed:
    for statement in unparsed[:5]:
        problems.append(f"unparsed: {' '.join(statement.split())[:160]}")
    fail(f"{len(unparsed)} statements of the netlist not parsed")
if len(modules) != 1:
    fail(f"expected one module in the netlist, found {len(modules)}")

chain_count = sum(1 for port in ports if re.fullmatch(r"scan_out\[\d+\]", port))
if chain_count == 0:
    fail("the netlist has no scan_out port")


def matches(cell, *prefixes):
    return any(cell.startswith(prefix) for prefix in prefixes)


# the other input of a chain's output gate must come from scan_mode
def from_port(net, port):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == port:
            return True
        if net in aliases:
            net = aliases[net]
            continue
        found = drivers.get(net, [])
        if len(found) != 1:
            return False
        cell, nets = instances[found[0][0]]
        if not (matches(cell, "BUF", "HB") and found[0][1] == "Y"):
            return False
        net = nets.get("A")
    return False


# trace each chain back from scan_out[n]
chains = []
for chain in range(chain_count):
    net = f"scan_out[{chain}]"
    elements = []
    buffers = 0
    inverters = 0
    gates = 0
    unshifted = []
    visited = set()
    failure = None
    while True:
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                failure = f"chain {chain} starts at port {net}"
            break
        if net in aliases:
            net = aliases[net]
            continue
        found = drivers.get(net, [])
        if len(found) != 1:
            failure = f"chain {chain}: net {net} has {len(found)} drivers"
            break
        name, pin = found[0]
        if name in visited:
            failure = f"chain {chain} loops at {name}"
            break
        visited.add(name)
        cell, nets = instances[name]
        if matches(cell, "SDFH", "SDFL") and pin == "QN":
            elements.append(("flop", name, cell))
            if not from_port(nets.get("SE"), "scan_en"):
                unshifted.append(name)
            net = nets.get("SI")
        elif matches(cell, "DLLx") and pin == "Q" and fnmatch.fnmatchcase(name, "scan_lockup_*"):
            elements.append(("lockup", name, cell))
            net = nets.get("D")
        elif matches(cell, "AND2") and pin == "Y" and not elements:
            if not from_port(nets.get("B"), "scan_mode"):
                failure = f"chain {chain}: output gate {name} is not enabled by scan_mode"
                break
            gates += 1
            net = nets.get("A")
        elif matches(cell, "BUF", "HB") and pin == "Y":
            buffers += 1
            net = nets.get("A")
        elif matches(cell, "INV", "CKINV") and pin == "Y":
            inverters += 1
            net = nets.get("A")
        else:
            failure = f"chain {chain}: net {net} is driven by {cell} {name}"
            break
        if net is None:
            failure = f"chain {chain}: {cell} {name} has an open input"
            break
    if failure:
        problems.append(failure)
    if unshifted:
        count = len(unshifted)
        problems.append(f"chain {chain}: SE of {count} flop{'s' if count > 1 else ''} not driven from scan_en, "
                        f"the first {unshifted[-1]}")
    elements.reverse()
    chains.append({"elements": elements, "buffers": buffers, "inverters": inverters, "gates": gates,
                   "traced": failure is None})

# hand-off from the stitcher
expected = {}
try:
    with open(arguments.chains) as handoff:
        for number, line in enumerate(handoff, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{arguments.chains}:{number}: unparsed line: {line.strip()}")
            rows = expected.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(rows):
                fail(f"{arguments.chains}:{number}: position {fields[1]} out of order")
            rows.append(fields[2])
except OSError as error:
    fail(f"cannot read the hand-off: {error}")
if sorted(expected) != list(range(chain_count)):
    problems.append(f"{arguments.chains} has chains {min(expected, default='-')} to {max(expected, default='-')}, "
                    f"the netlist {chain_count}")

for chain, traced in enumerate(chains):
    if not traced["traced"]:
        continue
    found = [name for kind, name, cell in traced["elements"]]
    wanted = expected.get(chain, [])
    if found == wanted:
        continue
    for position in range(max(len(found), len(wanted))):
        here = found[position] if position < len(found) else "(end)"
        there = wanted[position] if position < len(wanted) else "(end)"
        if here != there:
            problems.append(f"chain {chain} position {position}: {here} in the netlist, {there} in the hand-off")
            break

# chain table
say(f"netlist  {arguments.netlist}")
say(f"hand-off {arguments.chains}")
say()
say("chain  flops  lockups  buffers  inverters  last flop")
flop_total = 0
lockup_total = 0
lengths = []
on_chains = {}
for chain, traced in enumerate(chains):
    flops = [name for kind, name, cell in traced["elements"] if kind == "flop"]
    lockups = sum(1 for kind, name, cell in traced["elements"] if kind == "lockup")
    for name in flops:
        on_chains.setdefault(name, []).append(chain)
    flop_total += len(flops)
    lockup_total += lockups
    if traced["traced"]:
        lengths.append(len(flops))
    last = flops[-1] if flops else "-"
    say(f"{chain:5d}  {len(flops):5d}  {lockups:7d}  {traced['buffers']:7d}  {traced['inverters']:9d}  {last}")
    if not traced["traced"]:
        continue
    if traced["elements"] and traced["elements"][-1][0] != "flop":
        problems.append(f"chain {chain} ends on lockup latch {traced['elements'][-1][1]}")
    if flops and fnmatch.fnmatchcase(last, arguments.sync_first):
        problems.append(f"chain {chain} ends on synchronizer first stage {last}")
say(f"total  {flop_total:5d}  {lockup_total:7d}")
say()

# Trunk tap and clock-tree branch of each chain element's clock, traced through buffers,
# inverters and clock gates. The branch is the highest net on the way whose name marks the last
# level of a tap's tree. Each tap must hang on the trunk itself, which runs from a clock port
# through buffers alone.
taps = sorted(name for name in instances if fnmatch.fnmatchcase(name, arguments.tap))
branch_name = re.compile(arguments.branch + "$")
traced_taps = {}


def clock_tap(net):
    path = []
    result = None
    while result is None:
        if net in traced_taps:
            result = traced_taps[net]
            break
        if net is None:
            result = (None, "an open clock pin", None)
            break
        if net in path:
            result = (None, f"a loop at net {net}", None)
            break
        path.append(net)
        if net in aliases:
            net = aliases[net]
            continue
        if ports.get(net) == "input":
            result = (None, f"port {net} without passing a trunk tap", None)
            break
        found = drivers.get(net, [])
        if len(found) != 1:
            result = (None, f"net {net}, which has {len(found)} drivers", None)
            break
        name, pin = found[0]
        cell, nets = instances[name]
        if fnmatch.fnmatchcase(name, arguments.tap):
            result = (name, None, None)
        elif matches(cell, "BUF", "HB", "INV", "CKINV") and pin == "Y":
            net = nets.get("A")
        elif matches(cell, "ICG") and pin == "GCLK":
            net = nets.get("CLK")
        else:
            result = (None, f"{cell} {name}", None)
    tap, reason, branch = result
    for each in reversed(path):
        if branch is None and branch_name.match(each):
            branch = each
        traced_taps[each] = (tap, reason, branch)
    return traced_taps[path[0]] if path else result


def feeds_from_trunk(tap):
    net = instances[tap][1].get("A")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if ports.get(net) == "input":
            return True
        found = drivers.get(net, [])
        if len(found) != 1:
            return False
        name, pin = found[0]
        cell, nets = instances[name]
        if fnmatch.fnmatchcase(name, arguments.tap) or not (matches(cell, "BUF") and pin == "Y"):
            return False
        net = nets.get("A")
    return False


if not taps:
    problems.append(f"no trunk tap in the netlist: no instance matches {arguments.tap}")
for tap in taps:
    if not feeds_from_trunk(tap):
        problems.append(f"tap {tap} is not fed from the clock trunk")

# Every link between two flops on different clock-tree branches needs a lockup latch, clocked
# from the branch of the flop before it.
say(f"trunk taps: {', '.join(taps) or 'none'}")
say("chain  links  leaf links  crossings  lockups  on crossings")
totals = [0, 0, 0, 0, 0]
crossing_lines = []
branches = set()
for chain, traced in enumerate(chains):
    if not traced["traced"] or not taps:
        continue
    counts = [0, 0, 0, 0, 0]
    before = None
    lockup = None
    for position, (kind, name, cell) in enumerate(traced["elements"]):
        clock = instances[name][1].get("CLK")
        tap, reason, branch = clock_tap(clock)
        if tap is None:
            problems.append(f"chain {chain} position {position}: the clock of {name} reaches {reason}")
        elif branch is None:
            problems.append(f"chain {chain} position {position}: the clock of {name} passes no net named as a "
                            f"branch of {tap}'s tree")
        else:
            branches.add(branch)
        if kind == "lockup":
            counts[3] += 1
            lockup = (name, branch)
            continue
        if before is not None:
            before_name, before_clock, before_branch = before
            counts[0] += 1
            counts[1] += clock != before_clock
            known = None not in (branch, before_branch) and (lockup is None or lockup[1] is not None)
            if known and lockup is not None and lockup[1] != before_branch:
                problems.append(f"chain {chain} position {position}: lockup {lockup[0]} after {before_name} is "
                                f"clocked from {lockup[1]}, not from {before_branch}")
            if known and branch != before_branch:
                counts[2] += 1
                if lockup is None:
                    problems.append(f"chain {chain} position {position}: {before_name} to {name} crosses from "
                                    f"{before_branch} to {branch} without a lockup latch")
                elif lockup[1] == before_branch:
                    counts[4] += 1
                    crossing_lines.append(f"  chain {chain} position {position}: {before_branch} to {branch}, "
                                          f"lockup {lockup[0]}")
        before = (name, clock, branch)
        lockup = None
    totals = [total + count for total, count in zip(totals, counts)]
    say(f"{chain:5d}  {counts[0]:5d}  {counts[1]:10d}  {counts[2]:9d}  {counts[3]:7d}  {counts[4]:12d}")
say(f"total  {totals[0]:5d}  {totals[1]:10d}  {totals[2]:9d}  {totals[3]:7d}  {totals[4]:12d}")
say(f"clock-tree branches of the chain elements {len(branches)}")
say(f"crossings between branches {totals[2]}, lockup latches {totals[3]}: {totals[4]} on crossings, "
    f"{totals[3] - totals[4]} on links within a branch")
for line in crossing_lines:
    say(line)
say()

# coverage, balance and synchronizers
scan_flops = sorted(name for name, (cell, nets) in instances.items() if matches(cell, "SDFH", "SDFL"))
missing = [name for name in scan_flops if name not in on_chains]
repeated = [name for name, where in on_chains.items() if len(where) > 1]
say(f"scan flops {len(scan_flops)}, on chains {len(scan_flops) - len(missing)}")
if missing:
    problems.append(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
if repeated:
    problems.append(f"{len(repeated)} flops on more than one chain, the first {repeated[0]}")
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)} flops")
first_stages = [name for name in scan_flops if fnmatch.fnmatchcase(name, arguments.sync_first)]
say(f"synchronizer first stages on the chains: {', '.join(first_stages) or 'none'}")
if not first_stages:
    problems.append(f"no scan flop matches {arguments.sync_first}, so the chain-end rule checks nothing")

if problems:
    finish()

# Chain definitions for the integrator, from the trace alone. Every chain shifts on the rising edge of
# core_clk, so all share one partition, which OpenROAD's DEF reader needs although DEF makes it optional.
scan_pins = {"flop": ("SI", "QN"), "lockup": ("D", "Q")}


def write_definitions():
    if arguments.def_file:
        with open(arguments.def_file, "w") as section:
            section.write(f"SCANCHAINS {chain_count} ;\n")
            for chain, traced in enumerate(chains):
                section.write(f"  - chain_{chain}\n")
                section.write("    + PARTITION core_clk_rising\n")
                section.write(f"    + START PIN scan_in[{chain}]\n")
                section.write("    + ORDERED\n")
                for kind, name, cell in traced["elements"]:
                    scan_in, scan_out = scan_pins[kind]
                    escaped = re.sub(r"([\[\]])", r"\\\1", name)
                    section.write(f"      {escaped} ( IN {scan_in} ) ( OUT {scan_out} )\n")
                section.write(f"    + STOP PIN scan_out[{chain}] ;\n")
            section.write("END SCANCHAINS\n")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("# shift with scan_mode = 1 and scan_en = 1, one flop a rising edge of core_clk\n")
            table.write("# scan_mode opens the AND2 gate in front of each scan_out, and scan_en selects SI at every flop\n")
            table.write("# chain scan_in scan_out flops lockups\n")
            for chain, traced in enumerate(chains):
                flops = sum(1 for kind, name, cell in traced["elements"] if kind == "flop")
                lockups = len(traced["elements"]) - flops
                table.write(f"{chain} scan_in[{chain}] scan_out[{chain}] {flops} {lockups}\n")
            table.write("# chain position instance cell kind\n")
            for chain, traced in enumerate(chains):
                for position, (kind, name, cell) in enumerate(traced["elements"]):
                    table.write(f"{chain} {position} {name} {cell} {kind}\n")


write_definitions()
say(f"scan_report: PASS, {chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
    f"{lockup_total} lockup latches, in the order of the hand-off, every flop shifted by scan_en, "
    f"all {totals[2]} crossings between clock-tree branches behind a lockup latch")
finish()
