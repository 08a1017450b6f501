# GDS merge of a routed level

import fnmatch
import os
import re
import sys

import klayout.db as db


def paths(name):
    return os.environ[name].split()


def fail(message):
    print(f"FLOW-ERROR: {message}")
    sys.exit(1)


def platform_layer_map(technology_file):
    text = open(technology_file).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        fail(f"no LEF/DEF layer map in {technology_file}")
    entries = re.findall(r"'([^']+)'", found.group(1))
    return db.LayerMap.from_string("\n".join(entries))


def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
black_boxes = os.environ.get("BLACK_BOXES", "").split()

# Read the DEF with the platform's layer map and datatypes
config = db.LEFDEFReaderConfiguration()
config.layer_map = platform_layer_map(os.environ["LAYER_MAP_FILE"])
config.create_other_layers = False
config.dbu = 0.00025
config.lef_files = [os.path.abspath(lef) for lef in paths("TECH_LEF") + paths("CELL_LEFS") + paths("MACRO_LEFS")]
config.read_lef_with_def = False
config.produce_routing = True
config.routing_suffix = ""
config.routing_datatype = 0
config.produce_special_routing = True
config.special_routing_suffix = ""
config.special_routing_datatype = 0
config.produce_via_geometry = True
config.via_geometry_suffix = ""
config.via_geometry_datatype = 0
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_fills = True
config.fills_suffix = ""
config.fills_datatype = 0
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Read the cell layouts
# Only the RVT and LVT libraries are given, so an SLVT cell has no layout here and
# stops the merge below.
cell_library = db.Layout()
for gds in paths("CELL_GDS"):
    cell_library.read(gds)
library_cells = {cell.name: cell for cell in cell_library.each_cell()}

# Replace each master's LEF view by its layout
masters = set()
for lef in paths("CELL_LEFS") + paths("MACRO_LEFS"):
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M))
missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    if cell.name in library_cells:
        cell.clear()
        cell.copy_tree(library_cells[cell.name])
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
        cell.clear()
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
print(f"Black boxes left empty: {' '.join(sorted(empty)) or 'none'}")

# Copy the pin shapes onto the drawn metal
# Pins are streamed on datatype 251 alone, and the top's wires and the decks
# read the metal on datatype 0.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"Pin shapes copied to the drawn layers: {copied}")

# Refuse SLVT cells
slvt = sorted({cell.name for cell in layout.each_cell() if cell.name.endswith("_ASAP7_75t_SL")})
if slvt:
    fail(f"SLVT cells in the layout: {' '.join(slvt[:10])}")

layout.write(gds_file)
print(f"Wrote {gds_file}")
