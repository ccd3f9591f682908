import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: simulation_netlist.py NETLIST OUTPUT")

with open(sys.argv[1]) as source:
    text = source.read()

# net and instance names
declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
instance = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
nets = set(declaration.findall(text))
names = set(match.group(2) for match in instance.finditer(text))

# The scan stitcher names each scan-enable buffer after the net it drives. Verilog
# keeps instances and nets in one name space, so both simulators refuse the netlist;
# the copy renames the instances.
clashes = nets & names
renamed = {}
for name in clashes:
    base = name[:-1] if name.startswith("\\") else name
    new = base + "_cell"
    while new in nets or new in names:
        new += "_"
    renamed[name] = new + (" " if name.startswith("\\") else "")


def rename(match):
    return match.group(1) + renamed.get(match.group(2), match.group(2)) + match.group(3)


with open(sys.argv[2], "w") as output:
    output.write(instance.sub(rename, text) if renamed else text)
print(f"simulation_netlist: {len(renamed)} instances renamed that share a net's name")
