import collections
import os
import re
import sys
import time

import pya


def setting(name, default=None):
    value = globals().get(name, os.environ.get(name.upper(), default))
    if value is None:
        print(f"FAIL gds-layers: no {name} given")
        sys.exit(1)
    return value


reference_path = setting("reference")
candidate_path = setting("candidate")
layer_table = setting("layers", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
threads = int(setting("threads", "4"))
tile = float(setting("tile", "250"))
started = time.time()

# layer names from the kit's layer table
names = {}
try:
    with open(layer_table) as table:
        for entry in re.findall(r"<properties>(.*?)</properties>", table.read(), re.S):
            name = re.search(r"<name>(.*?)</name>", entry)
            source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
            if name and source:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
except OSError as error:
    print(f"FAIL gds-layers: cannot read the layer table: {error}")
    sys.exit(1)

# routing layers, and the purposes that a metal-only change may touch
metals = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
vias = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
purposes = {"drawing", "pin", "label", "text", "filler"}
routing = set()
for key, name in names.items():
    stem, _, purpose = name.partition(".")
    if (stem in metals and purpose in purposes) or (stem in vias and purpose == "drawing"):
        routing.add(key)
if len(routing) != 7 * len(purposes) + 6:
    print(f"FAIL gds-layers: the layer table gives {len(routing)} routing layers, {7 * len(purposes) + 6} expected")
    sys.exit(1)


def label(key):
    return f"{names.get(key, '?')} {key[0]}/{key[1]}"


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL gds-layers: cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL gds-layers: {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


reference, reference_top = load(reference_path)
candidate, candidate_top = load(candidate_path)
problems = []
if reference.dbu != candidate.dbu:
    problems.append(f"database unit {reference.dbu} against {candidate.dbu}")
if reference_top.name != candidate_top.name:
    problems.append(f"top cell {reference_top.name} against {candidate_top.name}")

keys = set()
for layout in (reference, candidate):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)


def layer_index(layout, key):
    found = layout.find_layer(key[0], key[1])
    return found if found is not None else layout.layer(key[0], key[1])


# per-layer xor of the flattened tops, in tiles
processor = pya.TilingProcessor()
processor.tile_size(tile, tile)
processor.threads = threads
processor.dbu = reference.dbu
differences = {}
for number, key in enumerate(keys):
    processor.input(f"a{number}", reference, reference_top.cell_index(), layer_index(reference, key))
    processor.input(f"b{number}", candidate, candidate_top.cell_index(), layer_index(candidate, key))
    differences[key] = pya.Region()
    processor.output(f"o{number}", differences[key])
    processor.queue(f"_output(o{number}, a{number} ^ b{number});")
processor.execute("gds-layers xor")
xor_seconds = time.time() - started


# texts are not polygons, so labels are compared as lists
def texts(layout, top, key):
    found = collections.Counter()
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


rows = []
for key in keys:
    region = differences[key]
    region.merge()
    area = region.area() * reference.dbu * reference.dbu
    reference_texts = texts(reference, reference_top, key)
    candidate_texts = texts(candidate, candidate_top, key)
    text_changes = sum(((reference_texts - candidate_texts) + (candidate_texts - reference_texts)).values())
    if region.is_empty() and not text_changes:
        continue
    allowed = key in routing
    rows.append((key, area, region.count(), text_changes, allowed))
    if not allowed:
        problems.append(f"{label(key)} differs by {area:.3f} um2")


# cells whose every shape is on a routing layer, such as the router's vias, may be added or removed
def placements(layout, top):
    free = {}
    for cell in layout.each_cell():
        free[cell.cell_index()] = all(
            cell.shapes(index).is_empty()
            for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) not in routing
        )
    for index in layout.each_cell_bottom_up():
        if free[index]:
            free[index] = all(free[child] for child in layout.cell(index).each_child_cell())
    fixed = collections.Counter()
    routed = collections.Counter()
    for instance in top.each_inst():
        entry = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
        if free[instance.cell_index]:
            routed[instance.cell.name] += 1
        else:
            fixed[entry] += 1
    return fixed, routed


reference_cells, reference_vias = placements(reference, reference_top)
candidate_cells, candidate_vias = placements(candidate, candidate_top)
lost = reference_cells - candidate_cells
gained = candidate_cells - reference_cells
for entry in list(lost)[:5]:
    problems.append(f"cell {entry[0]} at {entry[1]} is gone")
for entry in list(gained)[:5]:
    problems.append(f"cell {entry[0]} at {entry[1]} is new")
if len(lost) + len(gained) > 10:
    problems.append(f"{sum(lost.values())} placements gone and {sum(gained.values())} new in all")

print(f"{'layer':<24} {'area um2':>12} {'polygons':>9} {'texts':>6}  verdict")
for key, area, count, text_changes, allowed in rows:
    print(f"{label(key):<24} {area:12.3f} {count:9d} {text_changes:6d}  {'routing' if allowed else 'NOT ALLOWED'}")
print(f"cell placements: {sum(reference_cells.values())} in the reference, {sum(candidate_cells.values())} in the candidate, "
      f"{sum(lost.values())} gone, {sum(gained.values())} new")
print(f"routing cell references: {sum(reference_vias.values())} in the reference, {sum(candidate_vias.values())} in the candidate, "
      f"of {len(set(reference_vias) | set(candidate_vias))} cells ({', '.join(sorted(set(reference_vias) | set(candidate_vias))[:8])})")

seconds = time.time() - started
summary = f"{len(keys)} layers compared in {seconds:.0f} s ({xor_seconds:.0f} s to read and xor)"
if problems:
    print(f"FAIL gds-layers: {len(problems)} faults: " + "; ".join(problems[:10]))
    sys.exit(1)
changed = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key, *_ in rows) or "none"
print(f"PASS gds-layers: {summary}, changed layers all routing ({changed}), {sum(reference_cells.values())} cell placements identical")
