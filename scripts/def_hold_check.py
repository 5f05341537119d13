# Held DEF against its source: klayout -b -r scripts/def_hold_check.py -rd source=DEF -rd held=DEF -rd lefs="LEF ..."
import os
import sys

import pya


def signal_copy(path):
    """A copy of the DEF without its supply nets, which both files share and which hold most of
    the shapes (the V1 arrays under the straps took a whole-block check to 17 GB)."""
    target = os.path.join(os.path.dirname(path), "signals_" + os.path.basename(path))
    with open(path) as source, open(target, "w") as out:
        section = None
        statement = []
        for line in source:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = "SPECIALNETS"
            elif words[:2] == ["END", "SPECIALNETS"]:
                section = None
            elif section and (statement or words[:1] == ["-"]):
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    if "+ USE POWER" not in text and "+ USE GROUND" not in text:
                        out.write(text)
                    statement = []
                continue
            out.write(line)
    return target


def load(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    # Both files place the same cells, so their LEF geometry is left out, and special and
    # regular wiring go to the same layers.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.special_routing_suffix = config.routing_suffix
    config.special_routing_datatype = config.routing_datatype
    layout = pya.Layout()
    layout.read(path, options)
    return layout


source_layout = load(signal_copy(source))
held_layout = load(signal_copy(held))
layers = {}
for layout in (source_layout, held_layout):
    for index in layout.layer_indexes():
        layers.setdefault(layout.get_info(index).to_s(), None)

differences = 0
for name in sorted(layers):
    regions = []
    for layout in (source_layout, held_layout):
        index = layout.find_layer(pya.LayerInfo.from_string(name))
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6
    print(f"def_hold_check: {name}: {regions[0].count()} and {regions[1].count()} shapes, {difference.count()} differ ({area:.6f} um2)")
    if not difference.is_empty():
        differences += 1
        polygons = list(difference.each())
        for polygon in polygons[:200]:
            print(f"def_hold_check:   {polygon}")
        if len(polygons) > 200:
            print(f"def_hold_check: more differences on {name}")

if differences:
    print(f"def_hold_check: FAIL, {differences} layers differ")
    sys.exit(1)
print("def_hold_check: the held wiring matches its source on every layer")
