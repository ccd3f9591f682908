import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="compare the register map's tables with the RTL")
parser.add_argument("--map", required=True, help="doc/register_map.rst")
parser.add_argument("--rtl", required=True, help="folder of the Verilog sources")
arguments = parser.parse_args()

problems = []
compared = 0


class Unreadable(Exception):
    pass


def problem(text):
    problems.append(text)


def same(what, documented, implemented):
    global compared
    compared += 1
    if documented != implemented:
        problem(f"{what}: the map gives {documented}, the RTL {implemented}")


# list-tables of the map

def read_tables(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read the map: {error}")
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*\S)?\s*$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1) or ""
        header_rows = None
        while index < len(lines) and re.match(r"   :[\w-]+:", lines[index]):
            option = re.match(r"   :header-rows:\s*(\d+)\s*$", lines[index])
            if option:
                header_rows = int(option.group(1))
            index += 1
        if header_rows != 1:
            problem(f"table '{title}' (line {index}): one header row expected")
        rows = []
        while index < len(lines) and (lines[index] == "" or lines[index].startswith("   ")):
            line = lines[index]
            index += 1
            if line.strip() == "":
                continue
            row_start = re.match(r"   \* - (.*)$", line)
            cell_start = re.match(r"     - (.*)$", line)
            continued = re.match(r"       (\S.*)$", line)
            if row_start:
                rows.append([row_start.group(1).strip()])
            elif cell_start and rows:
                rows[-1].append(cell_start.group(1).strip())
            elif continued and rows:
                rows[-1][-1] = f"{rows[-1][-1]} {continued.group(1).strip()}".strip()
            else:
                problem(f"unparsed line {index} of the map: {line.strip()}")
        if not rows:
            problem(f"table '{title}' has no rows")
            continue
        width = len(rows[0])
        for row in rows:
            if len(row) != width:
                problem(f"table '{title}': row '{row[0]}' has {len(row)} cells, the header {width}")
        if title in tables:
            problem(f"table '{title}' appears twice")
        tables[title] = {"header": rows[0], "rows": [row for row in rows[1:] if len(row) == width]}
    return tables


def table(name, header):
    if name not in tables:
        problem(f"table '{name}' is missing from the map")
        return []
    if tables[name]["header"] != header:
        problem(f"table '{name}': header {tables[name]['header']}, expected {header}")
        return []
    return tables[name]["rows"]


def keyed(name, header, expected_keys):
    rows = {}
    for row in table(name, header):
        if row[0] in rows:
            problem(f"table '{name}': '{row[0]}' appears twice")
        rows[row[0]] = row
    if name in tables and tables[name]["header"] == header:
        for key in expected_keys:
            if key not in rows:
                problem(f"table '{name}': no row for '{key}'")
        for key in rows:
            if key not in expected_keys:
                problem(f"table '{name}': unknown row '{key}'")
    return rows


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def one_literal(what, cell):
    found = literals(cell)
    if len(found) != 1:
        problem(f"{what}: one literal in double backquotes expected in '{cell}'")
        return None
    return found[0]


def number(what, text):
    text = text.replace(",", "")
    try:
        return int(text, 16) if text.lower().startswith("0x") else int(text)
    except ValueError:
        problem(f"{what}: '{text}' is not a number")
        return None


def bit_range(what, text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text.strip())
    if not match:
        problem(f"{what}: '{text}' is not a bit or a range high:low")
        return None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    if low > high:
        problem(f"{what}: range {text} runs upwards")
        return None
    return high, low


# Verilog sources

def read_verilog(name):
    path = os.path.join(arguments.rtl, name)
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def find(what, pattern, text, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise Unreadable(f"RTL: cannot find {what}")
    return match


def literal_value(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d*)'([bBdDhHoO])([0-9a-fA-F]+)", text)
    if match:
        base = {"b": 2, "d": 10, "h": 16, "o": 8}[match.group(2).lower()]
        width = int(match.group(1)) if match.group(1) else None
        return int(match.group(3), base), width
    if re.fullmatch(r"\d+", text):
        return int(text), None
    return None


def evaluate(text, names):
    text = text.strip()
    concatenation = re.fullmatch(r"\{(.*)\}", text, re.S)
    if concatenation:
        value = 0
        for part in concatenation.group(1).split(","):
            part_value, part_width = evaluate_sized(part, names)
            value = (value << part_width) | (part_value & ((1 << part_width) - 1))
        return value
    expression = re.sub(r"\d*'[bBdDhHoO][0-9a-fA-F_]+", lambda match: str(literal_value(match.group(0))[0]), text)
    for word in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if word not in names or names[word][0] is None:
            raise Unreadable(f"RTL: unknown name {word} in '{text}'")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(names[match.group(0)][0]), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise Unreadable(f"RTL: cannot evaluate '{text}'")
    return eval(expression.replace("/", "//"))


def evaluate_sized(text, names):
    text = text.strip()
    found = literal_value(text)
    if found and found[1]:
        return found
    if text in names and names[text][1]:
        return names[text]
    raise Unreadable(f"RTL: no width for '{text}' in a concatenation")


def parameters(text, overrides=None):
    names = {}
    declarations = re.findall(r"\b(parameter)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*=\s*([^;,()]+?)\s*(?=[,)])", text)
    declarations += re.findall(r"\b(localparam)\s+(?:\[(\d+):0\]\s*)?(\w+)\s*=\s*([^;]+?)\s*;", text)
    for kind, width, name, value in declarations:
        if kind == "parameter" and overrides and name in overrides:
            names[name] = (overrides[name], None)
            continue
        # generate-loop constants and other expressions stay unknown until something needs them
        try:
            known = evaluate(value, names)
        except Unreadable:
            known = None
        literal = literal_value(value)
        names[name] = (known, int(width) + 1 if width else literal[1] if literal else None)
    return names


def register_width(text, name, names):
    match = find(f"the declaration of {name}", rf"\breg\s+(?:\[([^\]]+):0\]\s*)?{re.escape(name)}\s*;", text)
    return evaluate(match.group(1), names) + 1 if match.group(1) else 1


def instance(text, module):
    pattern = rf"\b{module}\s*(?:#\s*\((.*?)\)\s*)?(\w+)\s*\((.*?)\);"
    match = find(f"the instance of {module}", pattern, text)
    overrides = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(1) or ""))
    return match.group(2), overrides, connections_of(match.group(3))


def connections_of(text):
    connections = {}
    for port in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = port.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise Unreadable(f"RTL: unbalanced connection of port {port.group(1)}")
        connections[port.group(1)] = text[port.end():position - 1].strip()
    return connections


# TAP

def check_tap():
    text = read_verilog("jtag_tap.v")
    names = parameters(text)

    ir_length = register_width(text, "ir_shift", names)
    same("instruction register width of the update stage", register_width(text, "instruction", names), ir_length)
    capture = find("the Capture-IR load", r"state == CAPTURE_IR\)\s*ir_shift <= ([^;]+);", text).group(1)
    reset_instruction = find("the Test-Logic-Reset instruction",
                             r"state == TEST_LOGIC_RESET\)\s*instruction <= (\w+);", text).group(1)

    rows = keyed("Instruction register", ["Item", "Value"],
                 ["Length", "Capture-IR value", "Instruction after Test-Logic-Reset"])
    if "Length" in rows:
        same("instruction register length", number("instruction register length", rows["Length"][1]), ir_length)
    if "Capture-IR value" in rows:
        code = one_literal("Capture-IR value", rows["Capture-IR value"][1])
        if code is not None:
            same("Capture-IR value", code, format(evaluate(capture, names), f"0{ir_length}b"))
    if "Instruction after Test-Logic-Reset" in rows:
        same("instruction after Test-Logic-Reset", rows["Instruction after Test-Logic-Reset"][1],
             reset_instruction.removeprefix("IR_"))

    # instruction decode, and the register behind each select
    instructions = {name.removeprefix("IR_"): value[0] for name, value in names.items() if name.startswith("IR_")}
    selects = dict(re.findall(r"wire\s+(select_\w+)\s*=\s*\(instruction == (IR_\w+)\)\s*;", text))
    bypass = find("the BYPASS select", r"wire\s+select_bypass\s*=\s*([^;]+);", text).group(1)
    if sorted(re.findall(r"~(select_\w+)", bypass)) != sorted(selects) or re.sub(r"[~\w&\s]", "", bypass):
        raise Unreadable("RTL: BYPASS is not selected by every opcode without an instruction")
    if sorted(selects.values()) != sorted(f"IR_{name}" for name in instructions):
        raise Unreadable("RTL: the selects do not cover the IR_ codes one for one")
    shifter = {}
    mux = find("the tdo multiplexer", r"if \(state == SHIFT_IR\)(.*?)else\s+data_out = (\w+)\[?0?\]?\s*;", text)
    for select, register in re.findall(r"else if \((select_\w+)\)\s*data_out = (\w+)", mux.group(1)):
        shifter[selects[select].removeprefix("IR_")] = register
    shifter["BYPASS"] = mux.group(2)
    selects["select_bypass"] = "IR_BYPASS"
    select_of = {code.removeprefix("IR_"): select for select, code in selects.items()}

    assigned = set(instructions.values())
    bypass_codes = sorted(set(range(1 << ir_length)) - assigned)
    rows = keyed("Instructions", ["Instruction", "Opcode", "Data register", "Length", "Capture-DR", "Update-DR"],
                 sorted(list(instructions) + ["BYPASS"]))
    lengths = {}
    for name, row in rows.items():
        if name not in shifter:
            continue
        codes = opcodes(f"{name} opcode", row[1], ir_length)
        implemented = bypass_codes if name == "BYPASS" else [instructions[name]]
        if codes is not None:
            same(f"{name} opcode", [format(code, f"0{ir_length}b") for code in codes],
                 [format(code, f"0{ir_length}b") for code in implemented])
        same(f"{name} data register", row[2], name)
        register = shifter[name]
        lengths[name] = register_width(text, register, names)
        length = number(f"{name} length", row[3])
        same(f"{name} length", length, lengths[name])

        select = select_of[name]
        loaded = find(f"the Capture-DR load of {register}",
                      rf"{select} && state == CAPTURE_DR\)\s*{register} <= ([^;]+);", text).group(1)
        documented = literals(row[4])
        constant = loaded in names or literal_value(loaded) is not None
        if constant and len(documented) == 1:
            documented_value = number(f"{name} Capture-DR", documented[0]) if documented[0].lower().startswith("0x") \
                else int(documented[0], 2)
            same(f"{name} Capture-DR value", documented_value, evaluate(loaded, names))
        elif constant or documented:
            problem(f"{name} Capture-DR: the RTL loads {loaded}, the map gives '{row[4]}'")
        updated = re.search(rf"{select} && state == UPDATE_DR\)", text) is not None
        same(f"{name} Update-DR has an effect", row[5] != "none", updated)
    return names, text, lengths


def opcodes(what, cell, width):
    codes = []
    parts = re.split(r",\s*", cell)
    for part in parts:
        match = re.fullmatch(r"``([01]+)``(?:\s+to\s+``([01]+)``)?", part.strip())
        if not match or any(len(code) != width for code in match.groups() if code):
            problem(f"{what}: cannot read '{part}' as {width}-bit opcodes")
            return None
        first = int(match.group(1), 2)
        last = int(match.group(2), 2) if match.group(2) else first
        codes.extend(range(first, last + 1))
    return sorted(codes)


def check_idcode(names, lengths):
    value = names["IDCODE_VALUE"][0]
    width = lengths.get("IDCODE", 32)
    rows = table("IDCODE", ["Bits", "Field", "Value"])
    covered = []
    for row in rows:
        span = bit_range(f"IDCODE {row[1]}", row[0])
        field = one_literal(f"IDCODE {row[1]}", row[2])
        if span is None or field is None:
            continue
        high, low = span
        covered.extend(range(low, high + 1))
        documented = number(f"IDCODE {row[1]}", field) if field.lower().startswith("0x") else int(field, 2)
        same(f"IDCODE bits {row[0]} ({row[1]})", documented, (value >> low) & ((1 << (high - low + 1)) - 1))
    same("IDCODE bits covered once each", sorted(covered), list(range(width)))


def check_control(text, lengths):
    find("the request update", r"select_control && state == UPDATE_DR\)\s*request <= control_shift;", text)
    find("the request output", r"assign bist_request = request;", text)
    rows = table("BIST_CONTROL", ["Bit", "Field", "Description"])
    same("BIST_CONTROL fields", [(row[0], row[1]) for row in rows], [("0", "REQUEST")])
    same("BIST_CONTROL length", lengths.get("BIST_CONTROL"), 1)


# BIST status and the macros behind each bit

def check_status(text, lengths):
    capture = find("the status layout", r"if \(request & done\) begin(.*?)\n  end\n", text).group(1)
    done_bit = int(find("the DONE bit", r"status_capture\[(\d+)\] = 1'b1;", capture).group(1))
    loop = find("the macro loop", r"for \(macro = 0; macro < (\d+); macro = macro \+ 1\)", capture)
    macros = int(loop.group(1))
    fail = find("the FAIL bits", r"status_capture\[(\d+) \+ (\d+) \* macro\] = bist_fail\[macro\];", capture)
    address = find("the FAIL_ADDRESS fields",
                   r"status_capture\[(\d+) \+ (\d+) \* macro \+: (\d+)\] = "
                   r"bist_fail_address\[(\d+) \* macro \+: (\d+)\];", capture)
    fail_first, fail_step = int(fail.group(1)), int(fail.group(2))
    address_first, address_step, address_width = (int(address.group(index)) for index in (1, 2, 3))
    if int(address.group(4)) != address_width or int(address.group(5)) != address_width:
        raise Unreadable("RTL: the FAIL_ADDRESS slice of the core does not match the status field")
    same("FAIL and FAIL_ADDRESS stride", fail_step, address_step)

    bits = [done_bit]
    for macro in range(macros):
        bits.append(fail_first + fail_step * macro)
        bits.extend(range(address_first + address_step * macro, address_first + address_step * macro + address_width))
    same("BIST_STATUS bits covered once each", sorted(bits), list(range(lengths.get("BIST_STATUS", 0))))

    address_last = address_first + address_width - 1
    rows = keyed("BIST_STATUS", ["Bits", "Field", "Description"],
                 [f"{done_bit}", f"{fail_first} + {fail_step}m",
                  f"{address_last} + {address_step}m : {address_first} + {address_step}m"])
    for key, row in rows.items():
        plain = re.fullmatch(r"(\d+)", key)
        step = re.fullmatch(r"(\d+) \+ (\d+)m", key)
        field = re.fullmatch(r"(\d+) \+ (\d+)m : (\d+) \+ (\d+)m", key)
        if plain:
            same("DONE bit", (int(plain.group(1)), row[1]), (done_bit, "DONE"))
        elif step:
            same("FAIL bit of macro m", (int(step.group(1)), int(step.group(2)), row[1]),
                 (fail_first, fail_step, "FAIL"))
        elif field:
            same("FAIL_ADDRESS of macro m",
                 (int(field.group(1)), int(field.group(2)), int(field.group(3)), int(field.group(4)), row[1]),
                 (address_last, address_step, address_first, address_step, "FAIL_ADDRESS"))
    return macros, fail_first, fail_step, address_first, address_width


def macro_instances(macros):
    top = read_verilog("kielder_mra.v")
    top_names = parameters(top)

    # status path from the collars to the TAP
    _, _, tap_pins = instance(top, "jtag_tap")
    _, _, engine_pins = instance(top, "mbist_controller")
    pipeline_name, pipeline_overrides, pipeline_pins = instance(top, "lookup_pipeline")
    engine = read_verilog("mbist_controller.v")
    find("the status pass-through", r"assign status_fail = bist_fail;\s*assign status_fail_address = bist_fail_address;",
         engine)
    if not (tap_pins.get("bist_fail") == engine_pins.get("status_fail")
            and tap_pins.get("bist_fail_address") == engine_pins.get("status_fail_address")
            and engine_pins.get("bist_fail") == pipeline_pins.get("bist_fail")
            and engine_pins.get("bist_fail_address") == pipeline_pins.get("bist_fail_address")):
        raise Unreadable("RTL: the fail flags do not run from the lookup pipeline through the engine to the TAP")

    overrides = {name: top_names[value][0] for name, value in pipeline_overrides.items()}
    pipeline = read_verilog("lookup_pipeline.v")
    names = parameters(pipeline, overrides)

    found = {}
    for module in ("region_table", "request_store", "request_window", "seq_tracker"):
        name, module_overrides, pins = instance(pipeline, module)
        flags = pins.get("bist_fail", "")
        fields = pins.get("bist_fail_address", "")
        lanes = slice_of(flags, "bist_fail", names, 1)
        address_lanes = slice_of(fields, "bist_fail_address", names, 8)
        if address_lanes != [8 * lane for lane in lanes]:
            raise Unreadable(f"RTL: {module}'s fail addresses do not line up with its fail flags")
        inner = read_verilog(f"{module}.v")
        inner_names = parameters(inner, {key: names[value][0] for key, value in module_overrides.items()
                                         if value in names})
        wrappers = re.findall(r"\b(sram_\w+)\s+(\w+)\s*\((.*?)\);", inner, re.S)
        if len(wrappers) != 1:
            raise Unreadable(f"RTL: one SRAM wrapper expected in {module}, found {len(wrappers)}")
        wrapper, wrapper_name, wrapper_pins = wrappers[0]
        master, macro_name, addresses = wrapper_macro(wrapper)
        generate = re.search(rf"for \((\w+) = 0; \1 < (\w+); \1 = \1 \+ 1\) begin : (\w+)\s*{wrapper}\s+{wrapper_name}",
                             inner)
        if generate:
            count = evaluate(generate.group(2), inner_names)
            fail_pin = re.search(rf"\.bist_fail\s*\(bist_fail\[{generate.group(1)}\]\)", wrapper_pins)
            if count != len(lanes) or not fail_pin:
                raise Unreadable(f"RTL: {module} has {count} wrappers for {len(lanes)} fail flags")
            paths = [f"{pipeline_name}.{name}.{generate.group(3)}[{index}].{wrapper_name}.{macro_name}"
                     for index in range(count)]
        else:
            if len(lanes) != 1 or not re.search(r"\.bist_fail\s*\(bist_fail\)", wrapper_pins):
                raise Unreadable(f"RTL: {module} has one wrapper for {len(lanes)} fail flags")
            paths = [f"{pipeline_name}.{name}.{wrapper_name}.{macro_name}"]
        for lane, path in zip(lanes, paths):
            if lane in found:
                raise Unreadable(f"RTL: fail flag {lane} is driven twice")
            found[lane] = (master, path, addresses)
    if sorted(found) != list(range(macros)):
        raise Unreadable(f"RTL: fail flags {sorted(found)} do not cover macros 0 to {macros - 1}")
    return found


def slice_of(expression, vector, names, width):
    bit = re.fullmatch(rf"{vector}\[(\d+)\]", expression)
    part = re.fullmatch(rf"{vector}\[([^\]]+?)\s*\+:\s*([^\]]+)\]", expression)
    span = re.fullmatch(rf"{vector}\[(\d+):(\d+)\]", expression)
    if bit and width == 1:
        return [int(bit.group(1))]
    if part:
        first = evaluate(part.group(1), names)
        count = evaluate(part.group(2), names)
        if count % width == 0:
            return list(range(first, first + count, width))
    if span and int(span.group(1)) - int(span.group(2)) + 1 == width:
        return [int(span.group(2))]
    raise Unreadable(f"RTL: cannot read the slice {expression}")


def wrapper_macro(wrapper):
    text = read_verilog(f"{wrapper}.v")
    macro = find(f"the macro in {wrapper}", r"\b(fake\w+)\s+(\w+)\s*\(", text)
    width = int(find(f"bist_address in {wrapper}", r"input\s+\[(\d+):0\]\s+bist_address", text).group(1)) + 1
    in_range = re.search(r"bist_in_range = \(bist_address\[(\d+):(\d+)\] == \d+'b(\d+)\)", text)
    if in_range:
        high, low = int(in_range.group(1)), int(in_range.group(2))
        if high != width - 1:
            raise Unreadable(f"RTL: the address range check of {wrapper} is not on the top bits")
        first = int(in_range.group(3), 2) << low
        addresses = (first, first + (1 << low) - 1)
    else:
        addresses = (0, (1 << width) - 1)
    return macro.group(1), macro.group(2), addresses


def check_macros(layout, macros_found):
    macros, fail_first, fail_step, address_first, address_width = layout
    header = ["m", "Memory", "Macro", "Instance", "Addresses", "FAIL", "FAIL_ADDRESS"]
    rows = keyed("Macros", header, [str(index) for index in range(macros)])
    for key, row in rows.items():
        if key not in [str(index) for index in range(macros)]:
            continue
        macro = int(key)
        master, path, addresses = macros_found[macro]
        same(f"macro {macro} master", one_literal(f"macro {macro} master", row[2]), master)
        same(f"macro {macro} instance", one_literal(f"macro {macro} instance", row[3]), path)
        span = re.fullmatch(r"(\d+) to (\d+)", row[4])
        same(f"macro {macro} addresses", (int(span.group(1)), int(span.group(2))) if span else row[4], addresses)
        same(f"macro {macro} FAIL bit", number(f"macro {macro} FAIL", row[5]), fail_first + fail_step * macro)
        low = address_first + fail_step * macro
        same(f"macro {macro} FAIL_ADDRESS bits", bit_range(f"macro {macro} FAIL_ADDRESS", row[6]),
             (low + address_width - 1, low))


# march elements and run length

def check_engine():
    text = read_verilog("mbist_controller.v")
    names = parameters(text)
    elements = sorted((value[0], name) for name, value in names.items() if re.fullmatch(r"[RW][01]\w*_(UP|DN)", name))
    down = set(re.findall(r"element == (\w+)", find("the down elements", r"wire\s+down\s*=([^;]+);", text).group(1)))
    single = set(re.findall(r"element != (\w+)", find("the paired elements", r"wire\s+paired\s*=([^;]+);", text).group(1)))
    rows = table("March C- elements", ["Element", "Order", "Operations at each address"])
    implemented = []
    operations = 0
    for value, name in elements:
        steps = re.findall(r"([RW])([01])", name.split("_")[0])
        words = ", ".join(("read" if kind == "R" else "write") + f" {bit}" for kind, bit in steps)
        order = "down" if name.endswith("_DN") else "up"
        same(f"element {name} direction", name in down, order == "down")
        same(f"element {name} operations", len(steps), 1 if name in single else 2)
        implemented.append((str(value), order, words))
        operations += len(steps)
    same("March C- elements", [tuple(row) for row in rows], implemented)

    last = int(find("the last address", r"address_end\s*=\s*down \? \(address == 8'd0\) : \(address == 8'd(\d+)\)",
                    text).group(1))
    drain = names["DRAIN_CYCLES"][0]
    top = read_verilog("kielder_mra.v")
    if re.search(r"\bmbist_controller\s*#", top):
        raise Unreadable("RTL: the top sets the engine's parameters, which this check does not read")
    synchronizer = read_verilog("sync_2ff.v")
    stages = len(re.findall(r"\breg\s+\[WIDTH-1:0\]\s+stage\d+\s*;", synchronizer))
    total = stages + 1 + drain + operations * (last + 1) + 1
    rows = keyed("BIST engine", ["Item", "Value"], ["Addresses", "Drain of the lookup pipeline", "Request to done"])
    if "Addresses" in rows:
        same("engine addresses", rows["Addresses"][1], f"0 to {last}")
    for item, value in (("Drain of the lookup pipeline", drain), ("Request to done", total)):
        if item in rows:
            match = re.fullmatch(r"([\d,]+) core cycles", rows[item][1])
            same(item.lower(), number(item, match.group(1)) if match else rows[item][1], value)


# in-band configuration

def check_configuration():
    top = read_verilog("kielder_mra.v")
    top_names = parameters(top)
    _, overrides, _ = instance(top, "config_unit")
    text = read_verilog("config_unit.v")
    names = parameters(text, {name: top_names[value][0] for name, value in overrides.items()})

    cases = dict(re.findall(r"16'd(\d+):\s*register_data = ([^;]+);", text))
    writable = set(re.findall(r"register_write && p0_index == 16'd(\d+)", text))
    control_reset = find("the CONTROL reset", r"if \(rst\)\s*control_enable <= ([^;]+);", text).group(1)
    registers = {}
    for index, expression in cases.items():
        expression = expression.strip()
        if expression in names:
            registers[index] = (expression.removesuffix("_VALUE"), "read only", names[expression][0], None)
        else:
            parts = [part.strip() for part in expression.strip("{}").split(",")]
            if len(parts) != 2 or parts[1] != "control_enable" or literal_value(parts[0]) is None:
                raise Unreadable(f"RTL: cannot read register {index} ({expression})")
            access = "read and write" if index in writable else "read only"
            registers[index] = ("CONTROL", access, literal_value(control_reset)[0], 0)
    rows = keyed("Configuration registers", ["Index", "Name", "Access", "Reset", "Fields"], sorted(registers))
    for index, row in rows.items():
        if index not in registers:
            continue
        name, access, reset, enable_bit = registers[index]
        same(f"register {index} name", row[1], name)
        same(f"register {index} access", row[2], access)
        same(f"register {index} reset", number(f"register {index} reset", one_literal(f"register {index}", row[3]) or ""),
             reset)
        if enable_bit is not None:
            same(f"register {index} fields", row[4], f"bit {enable_bit} ENABLE")

    capability = names["CAPABILITY_VALUE"][0]
    covered = []
    for row in table("CAPABILITY", ["Bits", "Field", "Value"]):
        span = bit_range(f"CAPABILITY {row[1]}", row[0])
        value = number(f"CAPABILITY {row[1]}", row[2])
        if span is None or value is None:
            continue
        high, low = span
        covered.extend(range(low, high + 1))
        same(f"CAPABILITY bits {row[0]} ({row[1]})", value, (capability >> low) & ((1 << (high - low + 1)) - 1))
    same("CAPABILITY bits covered once each", sorted(covered), list(range(32)))

    operations = {}
    for signal, code in re.findall(r"(?:wire|assign)\s+(\w+)\s*=\s*configuration & \(p0_operation == 8'h([0-9A-Fa-f]+)\)",
                                   text):
        operations[signal.removeprefix("p0_")] = int(code, 16)
    spelled = {"register write": "register_write", "register read": "register_read",
               "address write": "address_write", "address read": "address_read",
               "QP write": "qp_write", "QP read": "qp_read",
               "region registration": "region_write", "region read": "region_read"}
    documented = {}
    for row in table("Configuration operations", ["Code", "Operation"]):
        if row[1] not in spelled:
            problem(f"configuration operation '{row[1]}' is unknown")
            continue
        code = one_literal(f"operation {row[1]}", row[0])
        documented[spelled[row[1]]] = number(f"operation {row[1]}", code) if code else None
    same("configuration operations", documented, operations)


try:
    tables = read_tables(arguments.map)
    tap_names, tap_text, tap_lengths = check_tap()
    check_idcode(tap_names, tap_lengths)
    check_control(tap_text, tap_lengths)
    status_layout = check_status(tap_text, tap_lengths)
    check_macros(status_layout, macro_instances(status_layout[0]))
    check_engine()
    check_configuration()
except Unreadable as error:
    problem(str(error))
except Exception as error:
    problem(f"the check stopped: {type(error).__name__}: {error}")

for text in problems:
    print(f"  {text}")
if problems:
    print(f"register_map: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.map}")
    sys.exit(1)
print(f"register_map: PASS, {compared} entries of {arguments.map} agree with the RTL in {arguments.rtl}")
