"""Stream a level's routed database to GDS, with the layouts of its cells, macros and hardened blocks."""

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

DEF_KEYWORDS = {"(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    return found[1] if found else ""


def via_usage(section, known):
    """Count each via that a NETS or SPECIALNETS section places, arrays by their size."""
    counts = collections.Counter()
    tokens = section.split()
    for index, token in enumerate(tokens[:-1]):
        if token != ")":
            continue
        position = index + 1
        if tokens[position] == "MASK":
            position += 2
        name = tokens[position]
        if name in DEF_KEYWORDS or name.startswith("("):
            continue
        if name not in known:
            fail(f"the DEF places via {name}, which neither the DEF nor any LEF defines")
        if tokens[position + 1] in ORIENTATIONS:
            position += 1
        count = 1
        if tokens[position + 1] == "DO":
            count = int(tokens[position + 2]) * int(tokens[position + 4])
        counts[name] += count
    return counts


def instance_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(array.cplx_trans), array.na, array.nb, str(array.a), str(array.b))


def same_cell(layout, cell, other_layout, other):
    """Whether two cells hold the same shapes and the same instances, compared by name."""
    keys = sorted(instance_key(instance) for instance in cell.each_inst())
    if keys != sorted(instance_key(instance) for instance in other.each_inst()):
        return False
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        other_layer = other_layout.find_layer(info.layer, info.datatype)
        if other_layer is None:
            if not cell.shapes(layer).is_empty():
                return False
            continue
        region = db.Region(cell.shapes(layer))
        other_region = db.Region(other.shapes(other_layer))
        if not (region ^ other_region).is_empty():
            return False
        texts = sorted(str(shape.text) for shape in cell.shapes(layer).each(db.Shapes.STexts))
        if texts != sorted(str(shape.text) for shape in other.shapes(other_layer).each(db.Shapes.STexts)):
            return False
    for other_layer in other_layout.layer_indexes():
        info = other_layout.get_info(other_layer)
        if layout.find_layer(info.layer, info.datatype) is None and not other.shapes(other_layer).is_empty():
            return False
    return True


def merge(layout, path, placeholders, empty_in_source, scratch):
    """Read a GDS into the layout: placeholders take its cells, equal cells are kept once, differing ones renamed."""
    part = db.Layout()
    part.read(path)
    renamed = []
    for index in part.each_cell_bottom_up():
        cell = part.cell(index)
        if cell.is_empty():
            empty_in_source.add(cell.name)
        existing = layout.cell(cell.name)
        if existing is None or cell.name in placeholders or same_cell(part, cell, layout, existing):
            continue
        stem = os.path.splitext(os.path.basename(path))[0]
        name = f"{stem}_{cell.name}"
        while layout.cell(name) is not None or part.cell(name) is not None:
            name = f"{stem}_{name}"
        renamed.append(f"{cell.name} as {name}")
        cell.name = name
    for cell in part.each_cell():
        placeholders.discard(cell.name)
    copy = os.path.join(scratch, "part.gds")
    part.write(copy)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(copy, options)
    print(f"[INFO] {path}: {part.cells()} cells, {len(renamed)} renamed for differing from cells of that name")
    for line in renamed:
        print(f"[INFO]   {line}")


def stream(args, scratch):
    # Inputs
    inputs = [args.lyt, args.map, *args.lef, *args.gds, *args.macro_dir, *args.block]
    inputs.append(args.odb if args.odb else args.def_file)
    missing = [path for path in inputs if not path or not os.path.exists(path)]
    if missing:
        fail(f"missing input: {' '.join(str(path) for path in missing)}")

    # DEF from the database
    # A DEF written next to stray LEF files would read them too, so the LEF files are named here.
    def_file = args.def_file or os.path.join(scratch, f"{args.top}.def")
    if args.odb:
        script = os.path.join(scratch, "write_def.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {{{os.path.abspath(args.odb)}}}\nwrite_def {{{os.path.abspath(def_file)}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(def_file):
            fail(f"OpenROAD wrote no DEF from {args.odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(def_file) as file:
        def_text = file.read()

    # Vias and cells the DEF places
    known_vias = set(re.findall(r"^\s*- (\S+)", def_section(def_text, "VIAS"), re.M))
    for lef in args.lef:
        with open(lef) as file:
            known_vias.update(re.findall(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT|\s+GENERATED)?\s*$", file.read(), re.M | re.I))
    signal_vias = via_usage(def_section(def_text, "NETS"), known_vias)
    special_vias = via_usage(def_section(def_text, "SPECIALNETS"), known_vias)
    components = re.findall(r"^\s*- (\S+) (\S+)", def_section(def_text, "COMPONENTS"), re.M)
    masters = collections.Counter(master for _, master in components)

    # Read the DEF
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF holds no cell {args.top}")

    # Vias against the DEF
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    prefix = options.lefdef_config.via_cellname_prefix
    cut_layers = {(layout.get_info(layer).layer, layout.get_info(layer).datatype) for layer in layout.layer_indexes()
                  if re.match(r"(Top)?Via\d", layout.get_info(layer).name or "")}
    lost = []
    for via, count in (signal_vias + special_vias).items():
        cell = layout.cell(prefix + via)
        cuts = 0
        if cell is not None:
            for layer, datatype in cut_layers:
                cuts += cell.shapes(layout.find_layer(layer, datatype)).size()
        if cell is None or cuts == 0 or placed[prefix + via] != count:
            lost.append(f"{via}: {count} in the DEF, {placed[prefix + via]} in the layout, {cuts} cuts each")
    if lost:
        fail("vias lost in reading the DEF:\n  " + "\n  ".join(lost))
    print(f"[INFO] vias: {sum(signal_vias.values())} on signal nets, {sum(special_vias.values())} on supply nets, "
          f"all {len(signal_vias) + len(special_vias)} kinds found with their cuts")

    # Components against the DEF
    for master, count in masters.items():
        if placed[master] != count:
            fail(f"{master}: {count} components in the DEF, {placed[master]} in the layout")

    # Layouts in place of the LEF views
    placeholders = set(masters)
    for name in placeholders:
        layout.cell(name).clear()
    empty_in_source = set()
    for path in args.gds:
        merge(layout, path, placeholders, empty_in_source, scratch)
    for folder in args.macro_dir:
        for name in sorted(placeholders):
            path = os.path.join(folder, f"{name}.gds")
            if os.path.exists(path):
                merge(layout, path, placeholders, empty_in_source, scratch)
    for path in args.block:
        name = os.path.splitext(os.path.basename(path))[0]
        if name not in placeholders:
            fail(f"{path}: the DEF places no block {name}")
        merge(layout, path, placeholders, empty_in_source, scratch)
    if placeholders:
        fail(f"no layout for {' '.join(sorted(placeholders))}")

    # The top's tree alone, without the libraries' unused cells
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(layout.cell(args.top))
    empty = [cell.name for cell in final.each_cell()
             if cell.is_empty() and (cell.name in masters or cell.name not in empty_in_source)]
    if empty:
        fail(f"cells without a layout: {' '.join(sorted(empty))}")
    vendor_empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
    final.write(args.out)

    size = os.path.getsize(args.out) / 1e6
    print(f"[INFO] {args.out}: {size:.1f} MB, {final.cells()} cells, {len(components)} components of "
          f"{len(masters)} masters")
    if vendor_empty:
        print(f"[INFO] empty in their own GDS too: {' '.join(vendor_empty)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="routed database, written to DEF by OpenROAD")
    parser.add_argument("--def", dest="def_file", help="DEF to read, or to write from --odb")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for its LEF/DEF reader options")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then every macro's LEF")
    parser.add_argument("--gds", nargs="+", default=[], help="cell libraries, read whole")
    parser.add_argument("--macro-dir", nargs="+", default=[], help="folders with one NAME.gds for each macro NAME")
    parser.add_argument("--block", nargs="+", default=[], help="hardened blocks' GDS, each named after its block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scratch = tempfile.mkdtemp(prefix="gds_", dir=os.path.dirname(os.path.abspath(args.out)) or ".")
    try:
        stream(args, scratch)
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    main()
