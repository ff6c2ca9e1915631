#!/usr/bin/env python3
# Hand-off view reader

import hashlib
import json
import os
import re
import sys
import tomllib

MODES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"test_mode": "1"},
}
CORNERS = ("SS", "TT", "FF")

# The pin plan of the floorplan, by edge
PIN_EDGES = {
    "west": ("clk", "rst_n", "s_axis_*", "test_mode", "scan_en", "scan_in*"),
    "east": ("m_axis_*", "scan_out*"),
    "south": ("s_axil_*",),
}
FORBIDDEN = (r"\bsource\b", r"\benv\b", r"::", r"at_mean_arrival", r"mean_clock_arrival", r"clock_arrival",
             r"/opt/", r"SIGNOFF", r"\bif\b", r"\bproc\b")

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def progress(text):
    print(f"check_views: {text}", flush=True)


def listed(items, limit=5):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def first_line(path):
    with open(path) as handle:
        return handle.readline().rstrip("\n")


# Netlist ports
def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} holds no module")
    top, header, body = module.group(1), module.group(2), module.group(3)
    listed_names = [name.strip() for name in header.split(",") if name.strip()]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            ports[name] = {"direction": direction, "high": high, "low": low, "width": width}
    missing = set(listed_names) - set(ports)
    if missing:
        raise ValueError(f"{path}: no direction found for {listed(missing)}")
    return top, ports


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"]:
            high, low = int(port["high"]), int(port["low"])
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = port["direction"]
        else:
            bits[name] = port["direction"]
    return bits


def bus_of(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# LEF macro
def lef_macro(path):
    macro = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = {"name": words[1], "size": None, "pins": pins}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *[float(value) for value in words[1:5]]))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path} holds no macro with a size")
    return macro


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if abs(x0) < 1e-4:
        return "west"
    if abs(x1 - width) < 1e-4:
        return "east"
    if abs(y0) < 1e-4:
        return "south"
    if abs(y1 - height) < 1e-4:
        return "north"
    return "inside"


def check_abstract(lef_path, netlist_path, database_path):
    top, ports = netlist_ports(netlist_path)
    bits = port_bits(ports)
    macro = lef_macro(lef_path)
    with open(database_path) as handle:
        database = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    die = next(row for row in database if row[0] == "die")
    layers = next(row for row in database if row[0] == "layers")
    die_width, die_height = float(die[1]), float(die[2])
    layer_of_edge = {"west": layers[1], "east": layers[1], "south": layers[2]}
    database_pins = {}
    for row in database:
        if row[0] == "pin":
            database_pins.setdefault(row[1], []).append((row[2], *[float(value) for value in row[3:7]]))
    progress(f"{lef_path}: macro {macro['name']}, {len(macro['pins'])} pins; {netlist_path}: {len(bits)} port bits")

    check("lef/first_line", "make views" in first_line(lef_path), first_line(lef_path))
    check("lef/macro", macro["name"] == top, f"macro {macro['name']}, netlist module {top}")
    width, height = macro["size"]
    check("lef/size", abs(width - die_width) < 5e-4 and abs(height - die_height) < 5e-4,
          f"{width} x {height} um, die {die_width} x {die_height} um")

    # Compare names and directions
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check("lef/supply", sorted(supply.values()) == ["GROUND", "POWER"] and
          all(pin["shapes"] for name, pin in macro["pins"].items() if name in supply),
          f"supply pins {listed(f'{name} ({use})' for name, use in supply.items())}")
    only_lef = set(signal) - set(bits)
    only_netlist = set(bits) - set(signal)
    check("lef/names", not only_lef and not only_netlist,
          f"{len(signal)} signal pins, {len(bits)} netlist port bits"
          + (f", only in the LEF: {listed(only_lef)}" if only_lef else "")
          + (f", only in the netlist: {listed(only_netlist)}" if only_netlist else ""))
    wrong = [f"{name} {pin['direction']} against {bits[name]}" for name, pin in signal.items()
             if name in bits and pin["direction"] != bits[name]]
    check("lef/directions", not wrong, f"{len(wrong)} differ" + (f": {listed(wrong)}" if wrong else ""))

    # Compare bus widths
    lef_buses = {}
    for name in signal:
        base, index = bus_of(name)
        if index is not None:
            lef_buses.setdefault(base, set()).add(index)
    wrong = []
    for name, port in ports.items():
        if port["width"]:
            expected = set(range(min(int(port["high"]), int(port["low"])), max(int(port["high"]), int(port["low"])) + 1))
            if lef_buses.get(name) != expected:
                wrong.append(f"{name} [{port['high']}:{port['low']}] has {len(lef_buses.get(name, ()))} LEF bits")
        elif name in lef_buses:
            wrong.append(f"{name} is a bus in the LEF")
    check("lef/buses", not wrong,
          f"{sum(1 for port in ports.values() if port['width'])} buses" + (f", wrong: {listed(wrong)}" if wrong else ""))

    # Check edges and layers against the pin plan
    wrong_edge = []
    wrong_layer = []
    unplanned = []
    for name, pin in signal.items():
        base = bus_of(name)[0]
        planned = [edge for edge, patterns in PIN_EDGES.items() if any(matches(base, pattern) for pattern in patterns)]
        if len(planned) != 1:
            unplanned.append(name)
            continue
        if not pin["shapes"]:
            wrong_edge.append(f"{name} has no shape")
            continue
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            if edge != planned[0]:
                wrong_edge.append(f"{name} on the {edge} edge, not the {planned[0]} one")
            if shape[0] != layer_of_edge[planned[0]]:
                wrong_layer.append(f"{name} on {shape[0]}, not {layer_of_edge[planned[0]]}")
    check("lef/plan", not unplanned, f"{len(unplanned)} pins outside the pin plan" + (f": {listed(unplanned)}" if unplanned else ""))
    check("lef/edges", not wrong_edge, f"{len(wrong_edge)} pins off their edge" + (f": {listed(wrong_edge)}" if wrong_edge else ""))
    check("lef/layers", not wrong_layer,
          f"west and east on {layers[1]}, south on {layers[2]}, {len(wrong_layer)} pins on another layer"
          + (f": {listed(wrong_layer)}" if wrong_layer else ""))

    # Compare each shape with the final database
    moved = []
    for name, pin in signal.items():
        expected = sorted(database_pins.get(name, []))
        found = sorted(pin["shapes"])
        if len(expected) != len(found) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 5e-4
                                              for a, b in zip(expected, found)):
            moved.append(name)
    check("lef/positions", not moved,
          f"{len(signal) - len(moved)} of {len(signal)} pin shapes equal the final database's" + (f", differ: {listed(moved)}" if moved else ""))


# Layout extent against the abstract
def check_gds(gds_path, lef_path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    macro = lef_macro(lef_path)
    check("gds/top", tops == [macro["name"]], f"top cells {listed(tops) or 'none'}")
    if tops:
        box = layout.top_cells()[0].dbbox()
        width, height = macro["size"]
        check("gds/extent", abs(box.left) < 5e-4 and abs(box.bottom) < 5e-4 and abs(box.right - width) < 5e-4
              and abs(box.top - height) < 5e-4, f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
              f"macro {width} x {height} um")


# Liberty reader
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield ("mark", match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


def liberty_groups(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0
    unterminated = []

    def statement():
        nonlocal position
        kind, name = tokens[position]
        position += 1
        if tokens[position] == ("mark", ":"):
            position += 1
            values = []
            while tokens[position] != ("mark", ";"):
                # Stop at the next attribute where a writer left off the semicolon
                if values and tokens[position + 1] == ("mark", ":") or tokens[position] == ("mark", "}"):
                    unterminated.append(name)
                    position -= 1
                    break
                values.append(tokens[position][1])
                position += 1
            position += 1
            return {"attribute": name, "value": " ".join(values)}
        if tokens[position] != ("mark", "("):
            raise ValueError(f"{path}: expected ( after {name}")
        position += 1
        arguments = []
        while tokens[position] != ("mark", ")"):
            if tokens[position] != ("mark", ","):
                arguments.append(tokens[position][1])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == ("mark", "{"):
            position += 1
            children = []
            while tokens[position] != ("mark", "}"):
                children.append(statement())
            position += 1
            return {"group": name, "arguments": arguments, "children": children}
        if position < len(tokens) and tokens[position] == ("mark", ";"):
            position += 1
        return {"complex": name, "arguments": arguments}

    library = statement()
    if position != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    library["unterminated"] = unterminated
    return library


def attribute(group, name):
    for child in group["children"]:
        if child.get("attribute") == name:
            return child["value"]
    return None


def subgroups(group, name):
    return [child for child in group["children"] if child.get("group") == name]


# Ports that sign-off allows to be unread or constant, which have no arc to give
def idle_ports(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    return {name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
            for name in entry.get("names", [])}


def check_liberty(path, netlist_path, tag, config_path):
    idle = idle_ports(config_path)
    top, ports = netlist_ports(netlist_path)
    bits = port_bits(ports)
    library = liberty_groups(path)
    check(f"lib/{tag}/first_line", "make views" in first_line(path), first_line(path))
    check(f"lib/{tag}/syntax", not library["unterminated"],
          f"{len(library['unterminated'])} attributes without a semicolon"
          + (f": {listed(set(library['unterminated']))}" if library["unterminated"] else ""))
    time_unit = (attribute(library, "time_unit") or "").strip('"')
    check(f"lib/{tag}/time_unit", time_unit == "1ps", f"time_unit {time_unit or 'missing'}")
    cells = [cell for cell in subgroups(library, "cell") if cell["arguments"] == [top]]
    check(f"lib/{tag}/cell", len(cells) == 1, f"{len(cells)} cells named {top}")
    if len(cells) != 1:
        return

    # Collect the pins, with bus-level timing handed to every bit
    pins = {}
    arcs = []
    for group in cells[0]["children"]:
        if group.get("group") == "pin":
            pins[group["arguments"][0]] = {"direction": attribute(group, "direction"), "timing": subgroups(group, "timing")}
        elif group.get("group") == "bus":
            name = group["arguments"][0]
            direction = attribute(group, "direction")
            shared = subgroups(group, "timing")
            width = ports.get(name, {}).get("width", 0)
            found = {member["arguments"][0]: member for member in subgroups(group, "pin")}
            bus_bits = [bit for bit in bits if bus_of(bit)[0] == name] or list(found)
            for bit in bus_bits:
                member = found.get(bit)
                pins[bit] = {"direction": attribute(member, "direction") if member and attribute(member, "direction") else direction,
                             "timing": shared + (subgroups(member, "timing") if member else [])}
            if width and not found and not shared:
                pins.setdefault(name, {"direction": direction, "timing": []})
    for name, pin in pins.items():
        for timing in pin["timing"]:
            related = (attribute(timing, "related_pin") or "").strip('"').split()
            arcs.append((name, related, (attribute(timing, "timing_type") or "combinational").strip('"')))

    only_lib = set(pins) - set(bits)
    only_netlist = set(bits) - set(pins)
    check(f"lib/{tag}/pins", not only_lib and not only_netlist,
          f"{len(pins)} pins, {len(bits)} netlist port bits"
          + (f", only in the Liberty: {listed(only_lib)}" if only_lib else "")
          + (f", only in the netlist: {listed(only_netlist)}" if only_netlist else ""))
    wrong = [f"{name} {pin['direction']} against {bits[name]}" for name, pin in pins.items()
             if name in bits and pin["direction"] != bits[name]]
    check(f"lib/{tag}/directions", not wrong, f"{len(wrong)} differ" + (f": {listed(wrong)}" if wrong else ""))

    # Find every port in an arc or a constraint
    covered = set()
    kinds = {}
    for name, related, kind in arcs:
        covered.add(name)
        kinds[kind] = kinds.get(kind, 0) + 1
        for other in related:
            if other in bits:
                covered.add(other)
            else:
                covered.update(bit for bit in bits if bus_of(bit)[0] == other)
    bare = set(bits) - covered - idle
    check(f"lib/{tag}/arcs", not bare,
          f"{len(arcs)} timing groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(set(bits) - idle) - len(bare)} of {len(set(bits) - idle)} port bits in one, "
          f"{len(idle & set(bits))} unread or constant ports aside" + (f", none for {listed(bare)}" if bare else ""))


# SDC of one mode
def sdc_commands(path):
    commands = []
    pending = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line.strip() and not line.lstrip().startswith("#"):
                commands.append(line.strip())
    return commands


def named_ports(command):
    found = []
    for group in re.findall(r"get_ports \{([^}]*)\}", command):
        found.extend(group.split())
    return found


def check_sdc(path, mode, netlist_path):
    top, ports = netlist_ports(netlist_path)
    bits = port_bits(ports)
    inputs = {bit for bit, direction in bits.items() if direction == "input"}
    outputs = {bit for bit, direction in bits.items() if direction == "output"}
    commands = sdc_commands(path)
    check(f"sdc/{mode}/first_line", "make views" in first_line(path), first_line(path))
    # Allow a dollar sign only inside braces, where a register's name holds one
    needing = [command for command in commands if any(re.search(pattern, command) for pattern in FORBIDDEN)
               or "$" in re.sub(r"\{[^{}]*\}", "", command) or "[set " in command or "[expr " in command]
    check(f"sdc/{mode}/alone", not needing,
          f"{len(commands)} commands, {len(needing)} need more than the netlist and the kit" + (f": {needing[0][:120]}" if needing else ""))

    by_name = {}
    for command in commands:
        by_name.setdefault(command.split()[0], []).append(command)
    clocks = {re.search(r"-name (\S+)", command).group(1): command for command in by_name.get("create_clock", [])}
    clock_ports = {port for command in clocks.values() for port in named_ports(command)}
    check(f"sdc/{mode}/clocks", len(clocks) == 2 and clock_ports == {"clk", "s_axil_aclk"},
          f"clocks {listed(clocks)} on {listed(clock_ports)}")
    propagated = " ".join(by_name.get("set_propagated_clock", []))
    uncertain = " ".join(by_name.get("set_clock_uncertainty", []))
    missing = [clock for clock in clocks if clock not in propagated or f"-setup" not in uncertain or f"-hold" not in uncertain
               or not re.search(rf"-setup \S+ {re.escape(clock)}\b", uncertain) or not re.search(rf"-hold \S+ {re.escape(clock)}\b", uncertain)]
    check(f"sdc/{mode}/clock_settings", not missing,
          "every clock propagated, with setup and hold uncertainty" if not missing else f"missing on {listed(missing)}")
    derates = " ".join(by_name.get("set_timing_derate", []))
    check(f"sdc/{mode}/derates", "-early" in derates and "-late" in derates,
          f"{len(by_name.get('set_timing_derate', []))} derates")

    # Check case analysis against the mode
    held = {}
    for command in by_name.get("set_case_analysis", []):
        for port in named_ports(command):
            held[port] = command.split()[1]
    check(f"sdc/{mode}/case_analysis", held == MODES[mode],
          f"{listed(f'{port}={value}' for port, value in held.items()) or 'none'}, expected "
          f"{listed(f'{port}={value}' for port, value in MODES[mode].items())}")

    # Check every port has its delay, driver or load
    bounded = {port for command in by_name.get("set_max_delay", []) for port in named_ports(command)}
    false_hold = {port for command in by_name.get("set_false_path", []) if "-hold" in command for port in named_ports(command)}
    check(f"sdc/{mode}/resets", bounded == {"rst_n", "s_axil_aresetn"} and bounded <= false_hold,
          f"set_max_delay from {listed(bounded) or 'nothing'}, hold cut from {listed(false_hold) or 'nothing'}")
    for kind, wanted, command_name in (("input_delays", inputs - clock_ports - bounded, "set_input_delay"),
                                       ("output_delays", outputs, "set_output_delay")):
        sides = {}
        for command in by_name.get(command_name, []):
            side = "-max" if "-max" in command.split() else "-min" if "-min" in command.split() else "both"
            for port in named_ports(command):
                sides.setdefault(port, set()).update({"-max", "-min"} if side == "both" else {side})
        short = [port for port in wanted if sides.get(port) != {"-max", "-min"}]
        check(f"sdc/{mode}/{kind}", not short,
              f"{len(wanted) - len(short)} of {len(wanted)} ports with -max and -min" + (f", missing: {listed(short)}" if short else ""))
    driven = {port for command in by_name.get("set_driving_cell", []) for port in named_ports(command)}
    loaded = {port for command in by_name.get("set_load", []) for port in named_ports(command)}
    check(f"sdc/{mode}/drivers", inputs <= driven, f"{len(inputs & driven)} of {len(inputs)} inputs driven"
          + (f", missing: {listed(inputs - driven)}" if inputs - driven else ""))
    check(f"sdc/{mode}/loads", outputs <= loaded, f"{len(outputs & loaded)} of {len(outputs)} outputs loaded"
          + (f", missing: {listed(outputs - loaded)}" if outputs - loaded else ""))


# Constraints for timing the ports alone
# Every port delay becomes 0 on the clocks that the mode's SDC gives it, with no case analysis, so that the
# flat netlist and the timing model are timed on the same terms. The model keeps the derates, which a top
# applies to its arcs as to any cell's.
def derive_port_sdc(path, flat_path, model_path):
    commands = sdc_commands(path)
    delays = {}
    kept = []
    for command in commands:
        name = command.split()[0]
        if name in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"get_clocks \{(\S+)\}", command).group(1)
            for port in named_ports(command):
                delays.setdefault((name, port), set()).add(clock)
        elif name != "set_case_analysis":
            kept.append(command)
    added = []
    for (name, port), clocks in sorted(delays.items()):
        for clock in sorted(clocks):
            added.append(f"{name} 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{port}}}]")
    with open(flat_path, "w") as handle:
        handle.write("\n".join(kept + added) + "\n")
    with open(model_path, "w") as handle:
        handle.write("\n".join([command for command in kept if not command.startswith("current_design")] + added) + "\n")
    progress(f"port constraints: {len(added)} zero port delays, {len(kept)} other commands kept")


def write_wrapper(netlist_path, wrapper_path):
    top, ports = netlist_ports(netlist_path)
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    for name, port in ports.items():
        lines.append(f"  {port['direction']} " + (f"[{port['high']}:{port['low']}] " if port["width"] else "") + f"{name};")
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(wrapper_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, setup, hold = line.split()
            slacks[port] = (float(setup), float(hold))
    return slacks


# Compare the timing models with the flat netlist port by port
# Every check is judged, the hold of an output on the arcs of the min-analysis library. The resets are
# bounded by set_max_delay, which a model cannot hold, unread inputs have a slack of 0 in the flat netlist
# and none in the model, and a port held in every mode is never timed.
def compare_ports(flat_path, model_path, tag, tolerance, config_path, *sdc_paths):
    held = None
    bounded = set()
    for sdc_path in sdc_paths:
        commands = sdc_commands(sdc_path)
        bounded |= {port for command in commands if command.startswith("set_max_delay") for port in named_ports(command)}
        ports = {port for command in commands if command.startswith("set_case_analysis") for port in named_ports(command)}
        held = ports if held is None else held & ports
    bounded |= idle_ports(config_path) | held
    flat = {port: slacks for port, slacks in read_slacks(flat_path).items() if port not in bounded}
    model = {port: slacks for port, slacks in read_slacks(model_path).items() if port not in bounded}
    untimed = 1e20
    differ = []
    worst = (0.0, "")
    counted = 0
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            differ.append(f"{port} only in the {'flat netlist' if port in flat else 'model'}")
            continue
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[port][index], model[port][index]
            if abs(a) > untimed and abs(b) > untimed:
                continue
            if abs(a) > untimed or abs(b) > untimed:
                differ.append(f"{port} {kind} timed only in the {'flat netlist' if abs(b) > untimed else 'model'}")
                continue
            counted += 1
            if abs(a - b) > abs(worst[0]):
                worst = (b - a, f"{port} {kind}")
            if abs(a - b) > tolerance:
                differ.append(f"{port} {kind} {b:.1f} ps in the model against {a:.1f} ps flat")
    check(f"lib/{tag}/values", not differ and counted > 0,
          f"{counted} input and output checks within {tolerance:g} ps of the flat netlist, largest difference "
          f"{worst[0]:+.1f} ps ({worst[1] or 'none'})" + (f"; {len(differ)} differ: {listed(differ, 4)}" if differ else ""))
    progress(f"{tag}: resets, unread or constant ports and {listed(held) or 'no port'} aside")


# Compare the models' clock-tree-path arcs with the flat netlist's clock insertion
# A top sees the block's insertion as the arrival at the model's clock pin plus the model's arc, and the
# flat netlist as the arrival at the sinks, both without derates. Each clock pin of the model needs a min and
# a max arc for both edges.
def read_clock_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            rise_min, rise_max, fall_min, fall_max = map(float, fields[2:])
            arrivals[fields[0]] = {("min", "rise"): rise_min, ("max", "rise"): rise_max,
                                   ("min", "fall"): fall_min, ("max", "fall"): fall_max, "sinks": int(fields[1])}
    return arrivals


def compare_clock_tree(lib_path, flat_path, model_path, tag, tolerance):
    library = liberty_groups(lib_path)
    arcs = {}
    for cell in subgroups(library, "cell"):
        for pin in subgroups(cell, "pin"):
            if (attribute(pin, "clock") or "").strip() != "true":
                continue
            name = pin["arguments"][0]
            arcs[name] = {}
            for timing in subgroups(pin, "timing"):
                kind = (attribute(timing, "timing_type") or "").strip('"')
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                for edge in ("rise", "fall"):
                    tables = subgroups(timing, f"cell_{edge}")
                    values = [child["arguments"] for table in tables for child in table["children"]
                              if child.get("complex") == "values"]
                    if len(values) == 1 and len(values[0]) == 1 and len(values[0][0].split(",")) == 1:
                        arcs[name][(kind[:3], edge)] = float(values[0][0].strip('"'))
    flat = read_clock_arrivals(flat_path)
    model = read_clock_arrivals(model_path)
    problems = []
    worst = (0.0, "none")
    for name in sorted(set(arcs) | set(flat)):
        if name not in flat or name not in arcs or name not in model:
            problems.append(f"{name} missing from the {'flat netlist' if name not in flat else 'model'}")
            continue
        for key in (("min", "rise"), ("max", "rise"), ("min", "fall"), ("max", "fall")):
            if key not in arcs[name]:
                problems.append(f"{name} has no {key[0]}_clock_tree_path {key[1]} value")
                continue
            seen = model[name][key] + arcs[name][key]
            difference = seen - flat[name][key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {key[0]} {key[1]}")
            if abs(difference) > tolerance:
                problems.append(f"{name} {key[0]} {key[1]} {seen:.1f} ps through the model against "
                                f"{flat[name][key]:.1f} ps flat")
    summary = ", ".join(f"{name} {flat[name][('min', 'rise')]:.1f} to {flat[name][('max', 'rise')]:.1f} ps over "
                        f"{flat[name]['sinks']} sinks" for name in sorted(flat))
    check(f"lib/{tag}/clock_tree", not problems and bool(flat),
          f"{os.path.basename(lib_path)}: flat rising insertion {summary or 'none'}; largest difference of the "
          f"model's pin arrival and arc from flat {worst[0]:+.1f} ps ({worst[1]}), limit {tolerance:g}"
          + (f"; {len(problems)} differ: {listed(problems, 4)}" if problems else ""))


# Drivers without parasitics must have no load
def check_annotation(log_path, name, unloaded_path):
    with open(log_path) as handle:
        text = handle.read()
    with open(unloaded_path) as handle:
        unloaded = {line.strip().replace("\\", "") for line in handle if line.strip()}
    found = re.search(r"^Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)Found (\d+) partially unannotated drivers\.", text, re.M)
    if not found:
        check(f"spef/{name}", False, f"{log_path} has no annotation report")
        return
    drivers = [driver.replace("\\", "") for driver in found.group(2).split()]
    loaded = [driver for driver in drivers if driver not in unloaded]
    check(f"spef/{name}", not loaded and found.group(3) == "0" and len(drivers) == int(found.group(1)),
          f"{len(drivers)} drivers without parasitics, {len(drivers) - len(loaded)} of them with no load "
          f"({listed(set(drivers) - set(loaded), 3) or 'none'}), {found.group(3)} partly annotated"
          + (f", with loads: {listed(loaded)}" if loaded else ""))


# Compare each session with sign-off's figures
def figures_of(report):
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and re.fullmatch(r"(setup|hold)_slack_\w+_ns", key, re.I):
                    found[key.lower()] = float(value)
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report)
    return found


def compare_signoff(report_path, results_dir, tolerance, sdc_path):
    with open(report_path) as handle:
        report = json.load(handle)
    figures = figures_of(report)
    progress(f"{report_path}: {len(figures)} slack figures")

    # Check that sign-off read the constraints that the views were written from
    with open(sdc_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    read = report.get("inputs", {}).get(sdc_path)
    check("signoff/constraints", read == digest,
          f"{sdc_path} {'as sign-off read it' if read == digest else 'differs from what sign-off read' if read else 'is not among sign-off inputs'}")
    for mode in MODES:
        for tag in CORNERS:
            try:
                with open(f"{results_dir}/timing_{mode}_{tag}.txt") as handle:
                    own = dict(line.split() for line in handle if line.strip())
            except OSError:
                check(f"sdc/{mode}/{tag}", False, "the session of this mode and corner gave no slack")
                continue
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{tag}_ns"
                if key.lower() not in figures:
                    check(f"sdc/{mode}/{tag}/{kind}", False, f"sign-off's report gives no figure {key}")
                    continue
                theirs = figures[key.lower()] * 1000
                ours = float(own[kind])
                check(f"sdc/{mode}/{tag}/{kind}", abs(ours - theirs) <= tolerance,
                      f"worst {kind} slack {ours:.1f} ps from the views, {theirs:.1f} ps in sign-off "
                      f"({ours - theirs:+.1f} ps, limit {tolerance:g})")


def main(arguments):
    action = arguments[0]
    try:
        if action == "abstract":
            check_abstract(*arguments[1:4])
        elif action == "gds":
            check_gds(*arguments[1:3])
        elif action == "liberty":
            check_liberty(*arguments[1:5])
        elif action == "sdc":
            check_sdc(*arguments[1:4])
        elif action == "derive":
            derive_port_sdc(*arguments[1:4])
        elif action == "wrapper":
            write_wrapper(*arguments[1:3])
        elif action == "ports":
            compare_ports(arguments[1], arguments[2], arguments[3], float(arguments[4]), *arguments[5:])
        elif action == "clock_tree":
            compare_clock_tree(arguments[1], arguments[2], arguments[3], arguments[4], float(arguments[5]))
        elif action == "annotation":
            check_annotation(*arguments[1:4])
        elif action == "signoff":
            compare_signoff(arguments[1], arguments[2], float(arguments[3]), arguments[4])
        else:
            raise ValueError(f"unknown action {action}")
    except (OSError, ValueError, KeyError, IndexError, StopIteration, AttributeError, ImportError, RuntimeError) as error:
        check(action, False, f"stopped: {type(error).__name__} {error}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
