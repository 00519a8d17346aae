import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
REMOVED_GDS = {75, 80, 85, 90, 95}
ROUTING = [f"M{level}" for level in range(1, 8)]
VIAS = [f"V{level}" for level in range(1, 7)]
TOP_LEVEL = 7


class ParseError(Exception):
    pass


def strip_comments(text):
    # '#' starts a comment only outside a quoted property string
    out = []
    quoted = False
    comment = False
    for char in text:
        if comment:
            if char == "\n":
                comment = False
                out.append(char)
            continue
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted:
            comment = True
            continue
        out.append(char)
    return "".join(out)


def parse_lef(path):
    text = Path(path).read_text()
    lines = text.splitlines()
    blocks = []
    index = 0
    simple = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
              "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN")
    while index < len(lines):
        line = strip_comments(lines[index]).strip()
        index += 1
        if not line:
            continue
        words = line.split()
        if words[0] in simple:
            continue
        if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
            while index < len(lines) and not re.match(rf"^\s*END\s+{words[0]}\b", lines[index]):
                index += 1
            if index == len(lines):
                raise ParseError(f"{path}: {words[0]} has no END")
            index += 1
            continue
        if words[:2] == ["END", "LIBRARY"]:
            break
        if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) >= 2:
            start = index - 1
            while index < len(lines) and not re.match(rf"^\s*END\s+{re.escape(words[1])}\s*$", lines[index]):
                index += 1
            if index == len(lines):
                raise ParseError(f"{path}: {words[0]} {words[1]} has no END")
            body = "\n".join(lines[start:index + 1])
            index += 1
            blocks.append({"kind": words[0], "name": words[1], "text": body})
            continue
        raise ParseError(f"{path}:{index}: unparsed line: {line}")
    return blocks


def layer_rules(block):
    body = strip_comments(block["text"])
    body = re.sub(r'"[^"]*"', "", body)
    body = "\n".join(body.splitlines()[1:-1])
    rules = {}
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH", "OFFSET"):
            rules.setdefault(words[0], " ".join(words[1:]))
    return rules


def used_layers(block):
    return set(re.findall(r"^\s*LAYER\s+(\S+)", strip_comments(block["text"]), re.M))


def parse_tracks(path):
    tracks = {}
    pattern = re.compile(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
        values = tuple(float(value) for value in match.groups()[1:])
        tracks.setdefault(match.group(1), []).append(values)
    return tracks


def parse_set_rc(path):
    layers = {}
    wires = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc\s+-(layer|via)\s+(\S+)((?:\s+-(?:resistance|capacitance)\s+\S+)+)$", line)
        if match:
            values = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            layers[match.group(2)] = {key: float(value) for key, value in values.items()}
            continue
        if re.match(r"^set_wire_rc(\s+-(signal|clock)|\s+-(resistance|capacitance)\s+\S+)+$", line):
            wires.append(line.split())
            continue
        raise ParseError(f"{path}:{number}: unparsed line: {line}")
    return layers, wires


def parse_rcx(path):
    lines = Path(path).read_text().splitlines()
    layer_count = None
    sections = {}
    tables = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("Metal "):
        match = re.match(r"^LayerCount\s+(\d+)\s*$", lines[index])
        if match:
            layer_count = int(match.group(1))
        index += 1
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line.startswith("END DensityModel"):
            break
        section = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$", line)
        table = re.match(r"^Metal (\d+) (?:(?:RESOVER|OVER|UNDER|DIAGUNDER) (\d+)|OVER (\d+) UNDER (\d+))$", line)
        if section:
            if index == len(lines) or not lines[index].startswith("WIDTH Table"):
                raise ParseError(f"{path}:{index + 1}: expected a width table after {line}")
            sections[line] = lines[index].split()
            index += 1
        elif table:
            rows = []
            while index < len(lines) and lines[index].startswith("DIST count"):
                count = int(lines[index].split()[2])
                head = lines[index].split()
                body = lines[index + 1:index + 1 + count]
                if len(body) != count or lines[index + 1 + count].strip() != "END DIST":
                    raise ParseError(f"{path}:{index + 1}: table {line} does not hold {count} rows")
                rows.append((head, [row.split() for row in body]))
                index += count + 2
            tables[line] = rows
        else:
            raise ParseError(f"{path}:{index}: unparsed line: {line}")
    else:
        raise ParseError(f"{path}: no END DensityModel")
    if layer_count is None:
        raise ParseError(f"{path}: no LayerCount")
    return layer_count, sections, tables


def levels(header):
    words = header.split()
    return [int(words[1])] + [int(word) for word in words[3:] if word.isdigit()]


def parse_lyp_sources(path):
    root = ElementTree.parse(path).getroot()
    sources = []
    for source in root.iter("source"):
        match = re.match(r"^(\d+)/(\d+)@\d+$", (source.text or "").strip())
        if not match:
            raise ParseError(f"{path}: unparsed layer source {source.text}")
        sources.append((int(match.group(1)), int(match.group(2))))
    if not sources:
        raise ParseError(f"{path}: no layer sources")
    return sources


def layer_map_entries(text):
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ParseError("no LEF/DEF layer map")
    entries = {}
    for entry in re.findall(r"'([^']*)'", match.group(1)):
        name, target = [part.strip() for part in entry.split(":")]
        layer, datatype = target.split("/")
        entries[name] = (int(layer), int(datatype))
    return entries


def check_views(views):
    files = [views.tech_lef, views.tracks, views.set_rc, views.rcx, views.lyt, views.lyp] + sorted(views.kit.rglob("*"))
    broken = [str(path) for path in files if not path.is_dir() and (not path.is_file() or path.stat().st_size == 0)]
    assert not broken, f"missing or empty: {', '.join(broken)}"
    for folder in ["lef", "lib/NLDM", "gds"]:
        assert any((views.kit / folder).iterdir()), f"{folder} is empty"
    return f"{len(files)} files present"


def check_lef_removed(views):
    found = []
    for block in parse_lef(views.tech_lef):
        if block["name"] in REMOVED_LAYERS or used_layers(block) & REMOVED_LAYERS:
            found.append(f"{block['kind']} {block['name']}")
    for lef in sorted((views.kit / "lef").glob("*.lef")):
        if lef.name == "asap7_tech_1x_201209.lef":
            continue
        for layer in set(re.findall(r"^\s*LAYER\s+(\S+)", lef.read_text(), re.M)) & REMOVED_LAYERS:
            found.append(f"{lef.name} uses {layer}")
    assert not found, "still present: " + ", ".join(found)
    return "no V7, M8, V8, M9, V9 or Pad in the technology, cell or macro LEFs"


def check_lef_blocks(views):
    reduced = {(block["kind"], block["name"]): block for block in parse_lef(views.tech_lef)}
    expected = {(block["kind"], block["name"]): block for block in parse_lef(views.stock / "lef/asap7_tech_1x_201209.lef")
                if block["name"] not in REMOVED_LAYERS and not used_layers(block) & REMOVED_LAYERS}
    missing = sorted(" ".join(key) for key in expected.keys() - reduced.keys())
    extra = sorted(" ".join(key) for key in reduced.keys() - expected.keys())
    changed = sorted(" ".join(key) for key in expected.keys() & reduced.keys()
                     if expected[key]["text"] != reduced[key]["text"])
    assert not (missing or extra or changed), f"missing {missing}, extra {extra}, changed {changed}"
    return f"{len(reduced)} layers, vias and via rules as in the kit"


def check_lef_routing(views):
    reduced = {block["name"]: layer_rules(block) for block in parse_lef(views.tech_lef) if block["kind"] == "LAYER"}
    stock_layers = {block["name"]: layer_rules(block)
                    for block in parse_lef(views.stock / "lef/asap7_tech_1x_201209.lef") if block["kind"] == "LAYER"}
    routing = [name for name, rules in reduced.items() if rules.get("TYPE") == "ROUTING"]
    assert routing == ROUTING, f"routing layers {routing}"
    wrong = []
    for name in ROUTING:
        for key in ("DIRECTION", "PITCH", "WIDTH", "OFFSET"):
            if reduced[name].get(key) != stock_layers[name].get(key):
                wrong.append(f"{name} {key} {reduced[name].get(key)} against {stock_layers[name].get(key)}")
    assert not wrong, "; ".join(wrong)
    return "M1 to M7 with the kit's direction, pitch, width and offset"


def check_tracks(views):
    reduced = parse_tracks(views.tracks)
    expected = parse_tracks(views.stock / "openRoad/make_tracks.tcl")
    assert sorted(reduced) == sorted(ROUTING), f"track layers {sorted(reduced)}"
    wrong = [name for name in ROUTING if sorted(reduced[name]) != sorted(expected[name])]
    assert not wrong, f"tracks differ from the kit on {wrong}"
    return f"M1 to M7, {sum(len(grids) for grids in reduced.values())} grids as in the kit"


def check_set_rc(views):
    reduced, wires = parse_set_rc(views.set_rc)
    expected, stock_wires = parse_set_rc(views.stock / "setRC.tcl")
    assert sorted(reduced) == sorted(ROUTING + VIAS), f"layers {sorted(reduced)}"
    wrong = [name for name in reduced if reduced[name] != expected[name]]
    assert not wrong, f"values differ from the kit on {wrong}"
    assert wires == stock_wires, "set_wire_rc differs from the kit"
    return "M1 to M7 and V1 to V6 with the kit's values"


def check_rcx(views):
    layer_count, sections, tables = parse_rcx(views.rcx)
    _, stock_sections, stock_tables = parse_rcx(views.stock / "rcx_patterns.rules")
    assert layer_count == TOP_LEVEL, f"LayerCount {layer_count}"
    metals = sorted({levels(header)[0] for header in list(sections) + list(tables)})
    assert metals == list(range(1, TOP_LEVEL + 1)), f"metals {metals}"
    above = sorted(header for header in tables if max(levels(header)) > TOP_LEVEL)
    assert not above, f"tables above M7: {above[:4]}"
    expected = {header for header in stock_tables if max(levels(header)) <= TOP_LEVEL}
    assert set(tables) == expected, f"tables missing {sorted(expected - set(tables))[:4]}, extra {sorted(set(tables) - expected)[:4]}"
    changed = sorted(header for header in tables if tables[header] != stock_tables[header])
    assert not changed, f"values differ from the kit in {changed[:4]}"
    for header, width in sections.items():
        metal, kind = header.split()[1:3]
        if int(metal) == TOP_LEVEL and kind in ("UNDER", "DIAGUNDER"):
            assert width[:4] == ["WIDTH", "Table", "0", "entries:"], f"{header} is not empty"
        else:
            assert width == stock_sections[header], f"{header} width table differs from the kit"
    assert f"Metal {TOP_LEVEL} OVERUNDER" not in sections, "M7 has an over-under section"
    return f"LayerCount 7, {len(tables)} tables equal to the kit's"


def check_lyt(views):
    text = views.lyt.read_text()
    technology = db.Technology()
    technology.load(str(views.lyt))
    properties = Path(technology.eff_layer_properties_file())
    assert properties == views.lyp or properties == views.kit / "KLayout/asap7.lyp", f"layer properties {properties}"
    assert properties.is_file(), f"{properties} is missing"
    options = technology.load_layout_options
    lef_files = [Path(path) for path in options.lefdef_config.lef_files]
    assert lef_files and lef_files[0] == views.kit / "lef/asap7_tech_1x_201209.lef", f"first LEF {lef_files[:1]}"
    outside = [str(path) for path in lef_files if views.kit not in path.parents or not path.is_file()]
    assert not outside, f"LEF files missing or outside the kit: {outside}"
    entries = layer_map_entries(text)
    stock_entries = layer_map_entries((views.stock / "KLayout/asap7.lyt").read_text())
    removed = [name for name, (layer, _) in entries.items()
               if name.split(".")[0] in REMOVED_LAYERS or layer in REMOVED_GDS]
    assert not removed, f"layer map still maps {removed}"
    wanted = [name for name in stock_entries if name.split(".")[0] in ROUTING + VIAS + ["V0"]]
    wrong = [name for name in wanted if entries.get(name) != stock_entries[name]]
    assert not wrong, f"layer map differs from the kit on {wrong}"
    connections = re.findall(r"<connection>(.*?)</connection>|<symbols>(\w+)=", text)
    connected = {name for pair in connections for part in pair for name in part.split(",") if name}
    assert not connected & REMOVED_LAYERS, f"connectivity names {sorted(connected & REMOVED_LAYERS)}"
    return f"{len(lef_files)} LEFs in the kit, {len(entries)} mapped layers, none above M7"


def check_lyp(views):
    sources = parse_lyp_sources(views.lyp)
    expected = [source for source in parse_lyp_sources(views.stock / "KLayout/asap7.lyp") if source[0] not in REMOVED_GDS]
    removed = sorted({layer for layer, _ in sources if layer in REMOVED_GDS})
    assert not removed, f"layer properties still show GDS layers {removed}"
    assert sources == expected, "layer properties differ from the kit's below M8"
    return f"{len(sources)} layers, none of GDS {sorted(REMOVED_GDS)}"


def check_gds(views):
    found = []
    files = sorted((views.kit / "gds").glob("*.gds"))
    assert files, "no GDS"
    for gds in files:
        layout = db.Layout()
        layout.read(str(gds))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in REMOVED_GDS and any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                found.append(f"{gds.name} {info.layer}/{info.datatype}")
    assert not found, f"shapes on {found}"
    return f"{len(files)} GDS files with no shapes on layers {sorted(REMOVED_GDS)}"


CHECKS = [
    ("views", check_views),
    ("lef-removed", check_lef_removed),
    ("lef-blocks", check_lef_blocks),
    ("lef-routing", check_lef_routing),
    ("tracks", check_tracks),
    ("set-rc", check_set_rc),
    ("rcx", check_rcx),
    ("lyt", check_lyt),
    ("lyp", check_lyp),
    ("gds", check_gds),
]


def run(check, views):
    try:
        return "PASS", check(views)
    except ParseError as error:
        return "FAIL", f"cannot parse: {error}"
    except AssertionError as error:
        return "FAIL", str(error)
    except Exception as error:
        return "FAIL", f"cannot read: {type(error).__name__}: {error}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir")
    parser.add_argument("--tech-lef")
    parser.add_argument("--tracks")
    parser.add_argument("--set-rc")
    parser.add_argument("--rcx")
    parser.add_argument("--lyt")
    parser.add_argument("--lyp")
    args = parser.parse_args()

    kit = Path(os.path.abspath(args.kit_dir))
    views = argparse.Namespace(
        kit=kit,
        stock=Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7",
        tech_lef=Path(args.tech_lef or kit / "lef/asap7_tech_1x_201209.lef"),
        tracks=Path(args.tracks or kit / "openRoad/make_tracks.tcl"),
        set_rc=Path(args.set_rc or kit / "setRC.tcl"),
        rcx=Path(args.rcx or kit / "rcx_patterns.rules"),
        lyt=Path(args.lyt or kit / "KLayout/asap7.lyt"),
        lyp=Path(args.lyp or kit / "KLayout/asap7.lyp"),
    )

    failed = 0
    for name, check in CHECKS:
        status, detail = run(check, views)
        failed += status == "FAIL"
        print(f"{status} {name}: {detail}")
    print(f"kit_qa: {len(CHECKS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
