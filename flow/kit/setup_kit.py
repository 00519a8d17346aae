import os
import re
import shutil
import sys
from pathlib import Path

# everything above M7, with its GDS layers; V9 and Pad stand on M9 and go with it
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
REMOVED_GDS = {75, 80, 85, 90, 95}
TOP_LEVEL = 7

VTS = ["R", "L", "SL"]
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x64", "fakeram7_256x32"]


def cell_libs(vt):
    names = []
    for corner in CORNERS:
        names += [
            f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
        ]
    return names


def reduce_tech_lef(text):
    block_start = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
    kept = []
    block = None
    in_definitions = False
    for line in text.splitlines(keepends=True):
        # property definitions name layers' properties, not layers
        if re.match(r"^\s*(END\s+)?PROPERTYDEFINITIONS", line):
            in_definitions = not re.match(r"^\s*END", line)
            kept.append(line)
            continue
        if block is None:
            match = None if in_definitions else block_start.match(line)
            if match:
                block = {"name": match.group(2), "lines": [line]}
                continue
            kept.append(line)
            continue
        block["lines"].append(line)
        if re.match(rf"^\s*END\s+{re.escape(block['name'])}\s*$", line):
            body = "".join(block["lines"])
            used = set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M))
            if not used & REMOVED_LAYERS:
                kept.extend(block["lines"])
            block = None
    if block is not None:
        sys.exit(f"setup_kit: LEF block {block['name']} has no END")
    return re.sub(r"\n{3,}", "\n\n", "".join(kept))


def reduce_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["make_tracks"] and words[1] in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_set_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if line.startswith("set_layer_rc") and match and match.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_rcx_rules(text):
    lines = text.splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith("Metal "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END DensityModel"))

    preamble = []
    for line in lines[:first]:
        if line.startswith("LayerCount"):
            line = f"LayerCount {TOP_LEVEL}\n"
        preamble.append(line)

    sections = []
    for line in lines[first:last]:
        if line.startswith("Metal "):
            sections.append([line])
        else:
            sections[-1].append(line)

    kept = []
    for section in sections:
        words = section[0].split()
        metal = int(words[1])
        levels = [int(word) for word in words[3:] if word.isdigit()]
        if metal > TOP_LEVEL or any(level > TOP_LEVEL for level in levels):
            continue
        # the top layer takes the form of the kit's own top: empty tables above it
        if metal == TOP_LEVEL and len(words) == 3:
            if words[2] == "OVERUNDER":
                continue
            if words[2] in ("UNDER", "DIAGUNDER"):
                section = [section[0], "WIDTH Table 0 entries: \n", "\n"]
        kept.extend(section)

    # no blank line before the closing statement, as in the kit
    while kept and kept[-1] == "\n":
        kept.pop()
    return "".join(preamble + kept + lines[last:])


def layer_map_entry_kept(entry):
    name, target = [part.strip() for part in entry.split(":")]
    layer = int(target.split("/")[0])
    return name.split(".")[0] not in REMOVED_LAYERS and layer not in REMOVED_GDS


def reduce_lyt(text, kit_dir, lef_files):
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{kit_dir}/KLayout</base-path>", text)
    text = re.sub(r"\s*<original-base-path>.*?</original-base-path>", "", text)

    def layer_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        kept = ";".join(f"'{entry}'" for entry in entries if layer_map_entry_kept(entry))
        return f"<layer-map>layer_map({kept})</layer-map>"

    text = re.sub(r"<layer-map>layer_map\((.+?)\)</layer-map>", layer_map, text)

    lef_elements = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    text = re.sub(r"<lef-files>.*?</lef-files>", lef_elements, text)

    kept = []
    for line in text.splitlines(keepends=True):
        connection = re.match(r"\s*<connection>(.*)</connection>", line)
        if connection and set(connection.group(1).split(",")) & REMOVED_LAYERS:
            continue
        symbol = re.match(r"\s*<symbols>(\w+)=", line)
        if symbol and symbol.group(1) in REMOVED_LAYERS:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_lyp(text):
    def properties(match):
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", match.group(0))
        if source and int(source.group(1)) in REMOVED_GDS:
            return ""
        return match.group(0)

    return re.sub(r" <properties>\n.*?</properties>\n", properties, text, flags=re.S)


def link(target, path):
    if not target.is_file():
        sys.exit(f"setup_kit: {target} is missing from the kit")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.symlink_to(target)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: setup_kit.py OUTPUT_DIR")
    kit_dir = Path(os.path.abspath(sys.argv[1]))
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # build beside the old copy, then swap, so that a failed run leaves no half kit
    staging = kit_dir.with_name(kit_dir.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)

    def write(relative, text):
        path = staging / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    tech_lef = "lef/asap7_tech_1x_201209.lef"
    write(tech_lef, reduce_tech_lef((platform / tech_lef).read_text()))
    write("openRoad/make_tracks.tcl", reduce_tracks((platform / "openRoad/make_tracks.tcl").read_text()))
    write("setRC.tcl", reduce_set_rc((platform / "setRC.tcl").read_text()))
    write("rcx_patterns.rules", reduce_rcx_rules((platform / "rcx_patterns.rules").read_text()))

    # cell and macro views, linked
    cell_lefs = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    macro_lefs = [f"lef/{macro}.lef" for macro in MACROS]
    for relative in cell_lefs + macro_lefs:
        link(platform / relative, staging / relative)
    for vt in VTS:
        link(platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds", staging / f"gds/asap7sc7p5t_28_{vt}_220121a.gds")
        for name in cell_libs(vt):
            link(platform / "lib/NLDM" / name, staging / "lib/NLDM" / name)
        for kind in ["latch", "clkgate", "adders"]:
            link(platform / f"yoSys/cells_{kind}_{vt}.v", staging / f"yoSys/cells_{kind}_{vt}.v")
    for macro in MACROS:
        link(platform / f"lib/NLDM/{macro}.lib", staging / f"lib/NLDM/{macro}.lib")
    link(platform / "openRoad/tapcell.tcl", staging / "openRoad/tapcell.tcl")
    link(platform / "fastroute.tcl", staging / "fastroute.tcl")

    # klayout technology, pointing at the final location
    lyt_lefs = [str(kit_dir / relative) for relative in [tech_lef] + cell_lefs + macro_lefs]
    write("KLayout/asap7.lyt", reduce_lyt((platform / "KLayout/asap7.lyt").read_text(), kit_dir, lyt_lefs))
    write("KLayout/asap7.lyp", reduce_lyp((platform / "KLayout/asap7.lyp").read_text()))

    shutil.rmtree(kit_dir, ignore_errors=True)
    staging.rename(kit_dir)
    print(f"setup_kit: wrote {kit_dir}")


if __name__ == "__main__":
    main()
