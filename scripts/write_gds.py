"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

usage: write_gds.py --def DEF --top NAME --tech LYT --lef LEF... --gds GDS... [--empty REGEX] --out GDS
"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder, so the
# LEF files are given here by full path instead, or the vias are lost.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False



def layer_half_widths(lef_path, units):
    """Half the default width of each routing layer of the technology LEF, in DEF units."""
    with open(lef_path) as source:
        text = source.read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.MULTILINE):
            width = re.search(r"^\s*WIDTH ([0-9.]+)\s*;", body, re.MULTILINE)
            if width:
                widths[name] = float(width.group(1)) * units / 2
    return widths


def drop_short_end_segments(text, half_widths):
    """The DEF with the last point of a signal wire removed where that point has
    no extension and lies less than half the layer's width from the point
    before it on the same layer, where that point before has the default
    extension and ends a segment of the same path on that layer (a point or
    via before it in the path). A stub that begins its own path, with no
    segment ending where it starts, is kept: nothing else of the path covers it.

    The detailed router ends some wires with such a stub (3 nm on M2, after a
    via). Read segment by segment, as the database holds them, the segment
    before the stub already covers it with its default extension; the DEF
    reader instead joins the two into one path that ends at the stub with no
    extension, and so loses the last few nanometres of the segment before it
    (seven places on the stitched tile, missing from the GDS against the
    database). Without the stub the wire's shape is the database's."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        return text, 0
    removed = []
    layer = None
    in_route = False
    expect_layer = False
    last = None
    last_is_point = False
    last_extended = False
    last_ends_segment = False
    skip_rect = False
    virtual = False
    tokens = list(re.finditer(r"\([^)]*\)|\S+", text[start:end]))
    for index, match in enumerate(tokens):
        token = match.group(0)
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            in_route, expect_layer, last, last_is_point = True, True, None, False
            continue
        if expect_layer:
            layer, expect_layer = token, False
            continue
        if token in (";", "+", "-"):
            in_route = False
            continue
        if not in_route:
            continue
        if skip_rect:
            # a patch: a rectangle relative to the point before it, which
            # changes neither the point nor the layer
            if not token.startswith("(") or len(token[1:-1].split()) != 4:
                sys.exit(f"RECT without its four values in the DEF: {token}")
            skip_rect = False
            continue
        if token == "RECT":
            skip_rect = True
            continue
        if token == "VIRTUAL":
            virtual = True
            continue
        if token.startswith("("):
            values = token[1:-1].split()
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                sys.exit(f"routing point not read in the DEF: {token}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            following = tokens[index + 1].group(0) if index + 1 < len(tokens) else ";"
            if (len(values) == 3 and values[2] == "0" and last_is_point and last_extended
                    and last_ends_segment and following in (";", "NEW", "+")
                    and abs(x - last[0]) + abs(y - last[1]) < half_widths.get(layer, 0)):
                removed.append((start + match.start(), start + match.end()))
                continue
            last_ends_segment = last is not None and not virtual
            last, last_is_point, last_extended = (x, y), not virtual, len(values) == 2
            virtual = False
            continue
        via = re.fullmatch(r"VIA(\d)(\d)", token)
        if via is None:
            sys.exit(f"routing token not read in the DEF: {token}")
        lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
        layer = upper if layer == lower else lower
        last_is_point = False
    for begin, finish in reversed(removed):
        text = text[:begin] + text[finish:]
    return text, len(removed)


with open(arguments.def_path) as source:
    def_text = source.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.MULTILINE)
if units is None:
    sys.exit(f"{arguments.def_path} has no UNITS line")
def_text, dropped = drop_short_end_segments(def_text, layer_half_widths(arguments.lef[0], int(units.group(1))))
print(f"short end segments dropped: {dropped}")
cleaned_def = arguments.out + ".def"
with open(cleaned_def, "w") as sink:
    sink.write(def_text)

layout = db.Layout()
layout.read(cleaned_def, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_path} has no cell {arguments.top}")

# cell abstracts from the LEF give way to the layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# only what the top cell uses
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(layout.cell(arguments.top))

errors = []
allowed_empty = re.compile(arguments.empty) if arguments.empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed_empty and allowed_empty.match(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed under {arguments.top}")

# Each technology via that the signal routing uses must come out with its
# shapes. Without the technology LEF the DEF reader drops them with only a
# warning, and the supply grid's own vias would still hide the loss.
with open(arguments.lef[0]) as source:
    technology_vias = set(re.findall(r"^VIA (\S+)", source.read(), re.MULTILINE))
with open(arguments.def_path) as source:
    text = source.read()
start = text.find("\nNETS ")
nets = text[start:text.find("\nEND NETS", start)] if start >= 0 else ""
used_vias = sorted(name for name in technology_vias if re.search(rf"\s{re.escape(name)}\s", nets))
if not used_vias:
    errors.append("the DEF's signal nets use no technology via: not routed")
for name in used_vias:
    index = merged.cell_by_name("VIA_" + name) if merged.has_cell("VIA_" + name) else None
    if index is None or merged.cell(index).is_empty():
        errors.append(f"via {name} has no shapes in the stream")
print("signal vias: " + ", ".join(used_vias))

if errors:
    for error in errors[:20]:
        print(f"error: {error}", file=sys.stderr)
    sys.exit(f"{len(errors)} errors, no GDS written")

merged.write(arguments.out)
print(f"wrote {arguments.out}: {sum(1 for _ in merged_top.each_inst())} instances")
