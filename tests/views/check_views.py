import argparse
import json
import re
import sys

import klayout.db as db

failures = 0
passes = 0


def report(passed, key, message):
    global failures, passes
    print(f"{'PASS' if passed else 'FAIL'} {key}: {message}")
    if passed:
        passes += 1
    else:
        failures += 1


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


# ports as {name: (direction, msb, lsb)}, with msb and lsb None for a scalar

def rtl_ports(path, top):
    text = read_text(path)
    header = re.search(rf"^module\s+{top}\s*\((.*?)^\);", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{path}: no port list of module {top}")
    ports = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = declaration.match(line)
        if not match:
            raise Unreadable(f"{path}: cannot read the port line '{line}'")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def netlist_ports(path, top):
    ports = {}
    listed = None
    text = ""
    try:
        with open(path) as file:
            for line in file:
                text += line
                if listed is None:
                    if ");" in line:
                        header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
                        if not header:
                            raise Unreadable(f"{path}: no module {top} at the top of the file")
                        listed = [name.strip() for name in header.group(1).split(",")]
                    continue
                line = line.strip()
                if not line:
                    if ports:
                        break
                    continue
                match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);$", line)
                if not match:
                    break
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if listed is None or not ports:
        raise Unreadable(f"{path}: no port declarations of module {top}")
    if sorted(listed) != sorted(ports):
        raise Unreadable(f"{path}: the port list and the declarations of {top} differ")
    return ports


def bits_to_ports(bits, source):
    # {name or name[i]: direction} -> {name: (direction, msb, lsb)}
    grouped = {}
    for bit, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        grouped.setdefault(name, []).append((index, direction))
    ports = {}
    for name, members in grouped.items():
        directions = {direction for _, direction in members}
        if len(directions) != 1:
            raise Unreadable(f"{source}: the bits of {name} have directions {' '.join(sorted(directions))}")
        indexes = sorted(index for index, _ in members)
        if indexes == [None]:
            ports[name] = (directions.pop(), None, None)
        elif None in indexes or indexes != list(range(indexes[0], indexes[-1] + 1)):
            raise Unreadable(f"{source}: the bits of {name} are not one range")
        else:
            ports[name] = (directions.pop(), indexes[-1], indexes[0])
    return ports


# lef

def read_lef(path, top):
    tokens = re.sub(r"#.*", "", read_text(path)).split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    macro = None
    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == top:
            position += 2
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
            break
        position += 1
    if macro is None:
        raise Unreadable(f"{path}: no MACRO {top}")
    try:
        while True:
            word = tokens[position]
            if word == "END":
                if tokens[position + 1] != top:
                    raise Unreadable(f"{path}: END {tokens[position + 1]} where END {top} was expected")
                break
            if word == "PIN":
                name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
                while tokens[position] != "END" or tokens[position + 1] != name:
                    if tokens[position] in ("PORT", "END"):
                        position += 1
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1].lower()
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        pin["shapes"].append((layer, tuple(float(value) for value in words[-4:])))
                position += 2
                macro["pins"][name] = pin
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        macro["obstructions"].append((layer, tuple(float(value) for value in words[-4:])))
                position += 1
            else:
                words = statement()
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cannot read MACRO {top}: {error}")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    return macro


def tech_layers(path):
    names = re.findall(r"^LAYER\s+(\S+)", read_text(path), re.M)
    if "M7" not in names:
        raise Unreadable(f"{path}: no layer M7")
    return names


# liberty

def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    tokens = []
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unreadable(f"{path}: cannot read '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        tokens.append(next(group for group in match.groups() if group is not None))

    index = 0

    def group_body():
        # returns [(name, args, attributes, subgroups)] until the closing brace
        nonlocal index
        attributes = {}
        groups = []
        while tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                attributes[name] = tokens[index + 1].strip('"')
                index += 2
                if tokens[index] == ";":
                    index += 1
                continue
            if tokens[index] != "(":
                raise Unreadable(f"{path}: unexpected '{tokens[index]}' after '{name}'")
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if tokens[index] == "{":
                index += 1
                sub_attributes, sub_groups = group_body()
                index += 1
                groups.append((name, arguments, sub_attributes, sub_groups))
            else:
                if tokens[index] == ";":
                    index += 1
                attributes.setdefault(name, []).append(arguments)
        return attributes, groups

    try:
        if tokens[0] != "library" or tokens[4] != "{":
            raise Unreadable(f"{path}: no library group")
        index = 5
        attributes, groups = group_body()
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    return attributes, groups


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def liberty_cell(path, top):
    attributes, groups = parse_liberty(path)
    types = {args[0]: attrs for name, args, attrs, _ in groups if name == "type"}
    cells = [group for group in groups if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    _, _, _, members = cells[0]
    bits = {}
    pins = {}
    supplies = set()
    declared = {}

    def add_pin(name, attrs, subgroups):
        if "direction" not in attrs:
            raise Unreadable(f"{path}: pin {name} has no direction")
        bits[name] = attrs["direction"]
        timing = []
        for kind, _, timing_attrs, tables in subgroups:
            if kind != "timing":
                continue
            values = {}
            for table, _, table_attrs, _ in tables:
                try:
                    values[table] = ([numbers(args[0]) for args in table_attrs.get("index_1", [])],
                                     numbers(" ".join(args[0] for args in table_attrs["values"])))
                except (KeyError, ValueError):
                    raise Unreadable(f"{path}: cannot read the {table} table of pin {name}")
            timing.append((timing_attrs.get("related_pin"), timing_attrs.get("timing_type"), values))
        try:
            capacitance = float(attrs.get("capacitance", "0"))
        except ValueError:
            raise Unreadable(f"{path}: pin {name} has capacitance {attrs['capacitance']}")
        pins[name] = {"timing": timing, "capacitance": capacitance}

    for kind, args, attrs, subgroups in members:
        if kind == "pin":
            add_pin(args[0], attrs, subgroups)
        elif kind == "pg_pin":
            supplies.add(args[0])
        elif kind == "bus":
            bus_type = types.get(attrs.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {args[0]} has no type")
            declared[args[0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            for sub_kind, sub_args, sub_attrs, sub_groups in subgroups:
                if sub_kind == "pin":
                    add_pin(sub_args[0], sub_attrs, sub_groups)
    ports = bits_to_ports(bits, path)
    for name, (first, last) in declared.items():
        direction, msb, lsb = ports.get(name, (None, None, None))
        if (msb, lsb) != (max(first, last), min(first, last)):
            raise Unreadable(f"{path}: bus {name} is declared [{first}:{last}] and has pins [{msb}:{lsb}]")
        ports[name] = (direction, first, last)
    return ports, pins, supplies, attributes.get("comment", "")


def table_at(index, values, load):
    # linear along the load axis, extended past its ends as a timer does
    axis = index[0] if index else []
    if len(axis) != len(values) or len(axis) < 2:
        raise Unreadable(f"a table of {len(values)} values on a load axis of {len(axis)}")
    right = 1
    while right < len(axis) - 1 and load > axis[right]:
        right += 1
    left = right - 1
    return values[left] + (values[right] - values[left]) * (load - axis[left]) / (axis[right] - axis[left])


# spef

def spef_ports(path, top):
    names = {}
    ports = {}
    design = None
    section = None
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "*DESIGN":
                    design = fields[1].strip('"')
                elif fields[0] in ("*NAME_MAP", "*PORTS"):
                    section = fields[0]
                elif fields[0].startswith("*D_NET") or fields[0] in ("*POWER_NETS", "*GROUND_NETS"):
                    break
                elif section == "*NAME_MAP" and len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2:
                    ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if design != top or not ports:
        raise Unreadable(f"{path}: design {design} with {len(ports)} ports")
    direction = {"I": "input", "O": "output", "B": "inout"}
    return bits_to_ports({name: direction.get(kind, kind) for name, kind in ports.items()}, path)


# gds

def gds_layers(lyt_path, layermap_path):
    # the platform's KLayout map has no pad layer, which the kit's own map from
    # place and route adds
    entries = "".join(re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", read_text(lyt_path)))
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", entries)}
    if "DIEAREA" not in layers:
        raise Unreadable(f"{lyt_path}: no DIEAREA in the layer map")
    for line in read_text(layermap_path).splitlines():
        fields = line.split()
        if len(fields) == 4 and not fields[0].startswith("#") and fields[2].isdigit():
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            layers.setdefault(name, (int(fields[2]), int(fields[3])))
    return layers


def compare_ports(reference, ports, key, what):
    differences = []
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            differences.append(f"{name} missing")
        elif name not in reference:
            differences.append(f"{name} not in the RTL")
        elif what == "lef" and (ports[name][0], width(ports[name])) != (reference[name][0], width(reference[name])):
            differences.append(f"{name} is {describe(ports[name])} against {describe(reference[name])} in the RTL")
        elif what != "lef" and ports[name] != reference[name]:
            differences.append(f"{name} is {describe(ports[name])} against {describe(reference[name])} in the RTL")
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        report(False, key, f"{count}: {'; '.join(differences[:6])}")
    else:
        bits = sum(width(port) for port in ports.values())
        report(True, key, f"{len(ports)} ports, {bits} bits, as in the RTL")


def width(port):
    return 1 if port[1] is None else abs(port[1] - port[2]) + 1


def describe(port):
    return port[0] + ("" if port[1] is None else f" [{port[1]}:{port[2]}]")


# timing report of the block

def read_timing(path, corner):
    text = read_text(path)
    if not text.rstrip().endswith("== end"):
        raise Unreadable(f"{path}: ends before '== end'")
    sections = {}
    for block in ("\n" + text).split("\n== ")[1:]:
        title, _, body = block.partition("\n")
        fields = title.split()
        if fields == ["end"]:
            break
        if len(fields) != 4 or fields[0] != corner:
            raise Unreadable(f"{path}: section '{title}' is not for {corner}")
        sections[tuple(fields[1:])] = body
    return sections


def path_figure(body, check):
    # the model's figure from one report_checks path, in ps
    if body.strip() == "No paths found.":
        return None
    lines = body.splitlines()

    def value(pattern, start=0, column=0):
        for number, line in enumerate(lines[start:], start):
            if re.search(pattern, line):
                found = re.findall(r"-?\d+\.\d+", line)
                if len(found) > column:
                    return float(found[column]), number
        raise Unreadable(f"no '{pattern}' line in the path")

    arrival, arrival_line = value(r"data arrival time$")
    if check == "output":
        launch, _ = value(r"clock \S+ \((rise|fall) edge\)$", 0, 1)
        return arrival - launch
    port, _ = value(r"\(in\)$", 0, 1)
    latency, latency_line = value(r"clock network delay \(propagated\)$", arrival_line + 1, 0)
    library, _ = value(rf"library {check} time$", latency_line, 0)
    if check == "setup":
        return (arrival - port) - latency - library
    return latency - (arrival - port) + library


def model_figure(pin, check, edge):
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[check]
    found = [values for related, kind, values in pin["timing"] if related == "clk" and kind == wanted]
    if not found:
        return None
    if len(found) > 1:
        raise Unreadable(f"{len(found)} {wanted} arcs from clk")
    table = f"{edge}_constraint" if check != "output" else f"cell_{edge}"
    if table not in found[0]:
        raise Unreadable(f"no {table} table")
    index, values = found[0][table]
    if check != "output":
        return values[0]
    return table_at(index, values, pin["capacitance"])


# the clock has clock tree arcs only, and each reset is timed by a max delay
# that leaves the clock latency out of its report
def left_out(design):
    skipped = {clock["port"] for clock in design.get("clocks", [])}
    return skipped | {reset["port"] for reset in [design.get("reset")] + design.get("more_resets", []) if reset}


def sample(arguments):
    design = json.loads(read_text(arguments.design))
    top = design["top"]
    skipped = left_out(design)
    groups = {}
    for name, (direction, msb, lsb) in rtl_ports(arguments.rtl, top).items():
        if name in skipped:
            continue
        bits = [name] if msb is None else [f"{name}[{index}]" for index in range(lsb, msb + 1)]
        groups.setdefault((name.split("_")[0], direction), []).extend(bits)
    for (prefix, direction), bits in sorted(groups.items()):
        for bit in dict.fromkeys([bits[0], bits[len(bits) // 2], bits[-1]]):
            print(bit)


def check(arguments):
    design = json.loads(read_text(arguments.design))
    top = design["top"]
    print(f"check-views: {top}, RTL {arguments.rtl}")

    reference = rtl_ports(arguments.rtl, top)
    report(True, "ports.rtl", f"{len(reference)} ports, {sum(width(port) for port in reference.values())} bits")
    compare_ports(reference, netlist_ports(arguments.netlist, top), "ports.netlist", "netlist")
    compare_ports(reference, spef_ports(arguments.spef, top), "ports.spef", "spef")

    # lef
    lef = read_lef(arguments.lef, top)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name in lef["pins"] if name not in signals}
    undirected = [name for name, pin in signals.items() if pin["direction"] is None]
    if undirected:
        raise Unreadable(f"{arguments.lef}: pins without DIRECTION: {' '.join(undirected[:5])}")
    compare_ports(reference, bits_to_ports({name: pin["direction"] for name, pin in signals.items()}, arguments.lef),
                  "ports.lef", "lef")
    shapeless = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
    report(not shapeless, "lef.pins", f"{len(shapeless)} pins without a shape" + (f": {' '.join(shapeless[:5])}" if shapeless else ""))

    order = tech_layers(arguments.tech_lef)
    allowed = set(order[:order.index("M7") + 1])
    above = {}
    for layer, _ in [shape for pin in lef["pins"].values() for shape in pin["shapes"]] + lef["obstructions"]:
        if layer not in allowed:
            above[layer] = above.get(layer, 0) + 1
    obstructed = sorted({layer for layer, _ in lef["obstructions"]}, key=order.index)
    report(not above, "lef.layers",
           f"shapes on {', '.join(f'{layer} ({count})' for layer, count in sorted(above.items()))}, above M7 or not in {arguments.tech_lef}"
           if above else f"every shape at or below M7; obstructions on {' '.join(obstructed)}")

    # gds
    layers = gds_layers(arguments.lyt, arguments.layermap)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {arguments.gds}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == top]
    if len(tops) != 1:
        raise Unreadable(f"{arguments.gds}: no top cell {top}")
    cell = tops[0]
    outline = [shape.dbox for shape in cell.shapes(layout.layer(*layers["DIEAREA"])).each()]
    if len(outline) != 1:
        raise Unreadable(f"{arguments.gds}: {len(outline)} shapes on DIEAREA {layers['DIEAREA']}")
    box = outline[0]
    size = (round(box.width(), 4), round(box.height(), 4))
    origin = (round(-box.left, 4), round(-box.bottom, 4))
    report(size == lef["size"] and origin == lef["origin"], "lef.size",
           f"LEF SIZE {lef['size'][0]} BY {lef['size'][1]} at ORIGIN {lef['origin'][0]} {lef['origin'][1]}, "
           f"GDS outline {size[0]} by {size[1]} from {box.left} {box.bottom}")

    above_m7 = order[order.index("M7") + 1:]
    unnumbered = [name for name in above_m7 if name not in layers]
    if unnumbered:
        raise Unreadable(f"no GDS layer number for {' '.join(unnumbered)}")
    numbers_above = {layers[name][0]: name for name in above_m7}
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in numbers_above:
            shapes = sum(1 for _ in cell.begin_shapes_rec(layer_index).each())
            name = numbers_above[info.layer]
            counts[name] = counts.get(name, 0) + shapes
    busy = {name: count for name, count in counts.items() if count}
    report(not busy, "gds.layers",
           f"shapes on {', '.join(f'{name} ({count})' for name, count in sorted(busy.items()))}" if busy
           else f"no shape on {' '.join(above_m7)}")

    # pin labels of the gds on the lef pins
    labels = {}
    for name, pin in signals.items():
        for layer, _ in pin["shapes"]:
            if f"{layer}.LABEL" not in layers:
                raise Unreadable(f"{arguments.lyt}: no label layer for {layer}")
    for layer in {layer for pin in signals.values() for layer, _ in pin["shapes"]}:
        for shape in cell.shapes(layout.layer(*layers[f"{layer}.LABEL"])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.dtext.x, shape.dtext.y))
    misplaced = []
    for name, pin in signals.items():
        inside = any(label_layer == layer and left <= x <= right and bottom <= y <= top_edge
                     for label_layer, x, y in labels.get(name, [])
                     for layer, (left, bottom, right, top_edge) in pin["shapes"])
        if not inside:
            misplaced.append(name)
    report(not misplaced, "gds.pins",
           f"{len(misplaced)} LEF pins without a GDS label on their shape: {' '.join(sorted(misplaced)[:6])}" if misplaced
           else f"every one of {len(signals)} LEF pins has its GDS label on its shape")

    # liberty models
    timing = dict(item.split("=", 1) for item in arguments.timing)
    sample_ports = read_text(arguments.sample).split()
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        ports, pins, supplies, comment = liberty_cell(path, top)
        compare_ports(reference, ports, f"ports.liberty_{corner}", "liberty")
        report(supplies == lef_supplies, f"supplies.liberty_{corner}",
               f"pg pins {' '.join(sorted(supplies)) or 'none'}, LEF supply pins {' '.join(sorted(lef_supplies)) or 'none'}")
        report("estimate" in comment, f"estimate.liberty_{corner}",
               "the header marks figures through the SRAM macros as estimates" if "estimate" in comment
               else "the header says nothing of the SRAM macros' figures")

        if corner not in timing:
            raise Unreadable(f"no timing report of the block at {corner}")
        sections = read_timing(timing[corner], corner)
        print(f"timing.{corner}: {' '.join(sorted(left_out(design)))} not in the sample, being the clock and the resets")
        compared = {}
        for name in sample_ports:
            prefix = name.split("_")[0]
            direction = reference.get(re.sub(r"\[\d+\]$", "", name), ("?",))[0]
            checks = ["setup", "hold"] if direction == "input" else ["output"]
            for check_name in checks:
                for edge in ("rise", "fall"):
                    key = f"timing.{corner}.{name}.{check_name}_{edge}"
                    if (check_name, edge, name) not in sections:
                        raise Unreadable(f"{timing[corner]}: no section {corner} {check_name} {edge} {name}")
                    try:
                        block = path_figure(sections[(check_name, edge, name)], check_name)
                    except Unreadable as error:
                        raise Unreadable(f"{timing[corner]}, {check_name} {edge} {name}: {error}")
                    if name not in pins:
                        report(False, key, f"{name} is not a pin of {path}")
                        continue
                    try:
                        model = model_figure(pins[name], check_name, edge)
                    except Unreadable as error:
                        raise Unreadable(f"{path}, pin {name}: {error}")
                    counts = compared.setdefault(prefix, {"within": 0, "outside": 0, "neither": 0, "largest": 0.0})
                    if block is None and model is None:
                        counts["neither"] += 1
                        continue
                    if block is None or model is None:
                        counts["outside"] += 1
                        report(False, key, f"model {model}, block {block}: one has a path and the other not")
                        continue
                    difference = model - block
                    within = abs(difference) <= max(5.0, 0.01 * abs(block))
                    counts["within" if within else "outside"] += 1
                    counts["largest"] = max(counts["largest"], abs(difference))
                    if not within or arguments.verbose:
                        report(within, key, f"model {model:.1f} ps, block {block:.1f} ps, {difference:+.1f}")
        for prefix, counts in sorted(compared.items()):
            figures = counts["within"] + counts["outside"]
            neither = f"{counts['neither']} with neither an arc in the model nor a path in the report"
            if figures:
                message = (f"{counts['within']} of {figures} setup, hold and clock-to-output figures within 1% or 5 ps "
                           f"of the block's report, largest difference {counts['largest']:.1f} ps")
                message += f", and {neither}" if counts["neither"] else ""
            else:
                message = neither
            report(counts["outside"] == 0, f"timing.{corner}.{prefix}_", message)
        if not any(counts["within"] + counts["outside"] for counts in compared.values()):
            report(False, f"timing.{corner}", "no figure compared")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sample_parser = commands.add_parser("sample")
    sample_parser.add_argument("--design", default="design.json")
    sample_parser.add_argument("--rtl", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--design", default="design.json")
    for name in ("rtl", "netlist", "spef", "lef", "gds", "tech-lef", "lyt", "layermap", "sample"):
        check_parser.add_argument(f"--{name}", required=True)
    check_parser.add_argument("--liberty", action="append", required=True, help="CORNER=FILE")
    check_parser.add_argument("--timing", action="append", required=True, help="CORNER=FILE")
    check_parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.command == "sample":
            sample(arguments)
            return 0
        check(arguments)
    except (Unreadable, KeyError, ValueError) as error:
        report(False, "views", f"cannot check: {error}")
    print(f"check-views: {passes} passed, {failures} failed")
    return 1 if failures else 0


sys.exit(main())
