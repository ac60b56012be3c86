import os
import re

import pya

# Parameters given with -rd: gds, out, width (pixels), straps (GDS layer numbers of the supply straps)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = pya.Layout()
source.read(gds)  # noqa: F821
top = source.top_cell()
die = top.dbbox()
pixels_x = int(width)  # noqa: F821
pixels_y = max(1, round(pixels_x * die.height() / die.width()))
pixel = die.width() / pixels_x

picture = pya.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell(top.name)
layers = {}


def draw(name, shapes):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0)
    picture_top.shapes(layers[name]).insert(shapes)


# CELLS
# Standard cells by kind as boxes in the top's coordinates, hardened blocks and SRAMs as outlines
standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
filler = re.compile(r"^(DECAP|FILLER|TAPCELL)")
boundary = source.find_layer(100, 0)
contents = {}


def cells_of(cell):
    if cell.cell_index() in contents:
        return contents[cell.cell_index()]
    found = []
    for inst in cell.each_inst():
        child = inst.cell
        if child.name.startswith("VIA"):
            continue
        trans = inst.dcplx_trans
        if standard.search(child.name):
            found.append((filler.match(child.name) is None, trans * child.dbbox(boundary)))
        elif child.child_cells() > 0:
            draw("block", trans * child.dbbox())
            found.extend((logic, trans * box) for logic, box in cells_of(child))
        else:
            # SRAMs have no layout in the platform, so their size comes from their LEF
            with open(os.path.join(platform, "lef", child.name + ".lef")) as lef:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
            draw("sram", trans * pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))
    contents[cell.cell_index()] = found
    return found


# Logic density in bins of three pixels, in three steps. Fill, decaps and taps show as bare rows.
bin_size = 3 * pixel
bins_x = int(die.width() / bin_size) + 1
bins_y = int(die.height() / bin_size) + 1


def bin_box(x, y):
    return pya.DBox(die.left + x * bin_size, die.bottom + y * bin_size,
                    die.left + (x + 1) * bin_size, die.bottom + (y + 1) * bin_size)


area = [[0.0] * bins_x for _ in range(bins_y)]
rows = pya.Region()
for logic, box in cells_of(top):
    rows.insert(box.to_itype(picture.dbu))
    if not logic:
        continue
    x0 = int((box.left - die.left) / bin_size)
    x1 = min(int((box.right - die.left) / bin_size), bins_x - 1)
    y0 = int((box.bottom - die.bottom) / bin_size)
    y1 = min(int((box.top - die.bottom) / bin_size), bins_y - 1)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            area[y][x] += (bin_box(x, y) & box).area()
draw("rows", rows.merged())
steps = [(0.2, "logic_low"), (0.45, "logic_mid"), (0.7, "logic_high")]
for y in range(bins_y):
    for x in range(bins_x):
        density = area[y][x] / bin_size ** 2
        level = [name for limit, name in steps if density >= limit]
        if level:
            draw(level[-1], bin_box(x, y))

# SUPPLY GRID
# Straps are the top cell's own shapes of at least 0.1 um width on the named layers
straps_by_layer = {}
for number in straps.split():  # noqa: F821
    region = pya.Region()
    for shape in top.shapes(source.find_layer(int(number), 0)).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) >= 0.1:
            region.insert(box.to_itype(source.dbu))
    straps_by_layer[number] = region

# The bump pins are four M9 strap pieces under each bump, joined here into one square. A bump and
# the M9 straps through it take the colour of its rail, from the pin's label.
pins = source.find_layer(90, 251)
if pins is not None:
    bumps = pya.Region(top.shapes(pins)).sized(int(1.2 / source.dbu), 0).merged()
    labels = pya.Texts(top.shapes(source.find_layer(90, 2)))
    m9 = straps_by_layer.pop("90")
    for rail in ("VDD", "VSS"):
        rail_bumps = bumps.interacting(labels.with_text(rail, False))
        draw(f"strap_90_{rail}", m9.interacting(rail_bumps))
        draw(f"bump_{rail}", rail_bumps)
for number, region in straps_by_layer.items():
    draw(f"strap_{number}", region)

draw("die", die)

# DRAWING
# Each layer is drawn over those before it: frame colour, fill colour, stipple, frame width
half = "*.\n.*"
quarter = "*.\n.."
styles = {
    "rows": (0xe8e8e8, 0xe8e8e8, "", 0),
    "logic_low": (0xc8c8c8, 0xc8c8c8, "", 0),
    "logic_mid": (0x9c9c9c, 0x9c9c9c, "", 0),
    "logic_high": (0x6c6c6c, 0x6c6c6c, "", 0),
    "sram": (0x603000, 0xf0a030, "", 2),
    "block": (0x10243c, 0x10243c, "hollow", 2),
    "strap_50": (0x108040, 0x108040, "", 1),
    "strap_60": (0x8a5cc0, 0x8a5cc0, half, 0),
    "strap_70": (0x1e9e50, 0x1e9e50, "", 0),
    "strap_80": (0x7040b0, 0x7040b0, quarter, 0),
    "strap_90_VDD": (0xd03030, 0xd03030, quarter, 0),
    "strap_90_VSS": (0x2060d0, 0x2060d0, quarter, 0),
    "bump_VDD": (0xc01818, 0xd03030, half, 2),
    "bump_VSS": (0x1050c0, 0x2060d0, half, 2),
    "die": (0x303030, 0x303030, "hollow", 1),
}
if set(layers) - set(styles):
    raise ValueError(f"no style for {sorted(set(layers) - set(styles))}")
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
stipples = {"": 0, "hollow": 1, half: view.add_stipple("half", half), quarter: view.add_stipple("quarter", quarter)}
for name, (frame, fill, stipple, line) in styles.items():
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipples[stipple]
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die)
view.save_image_with_options(out, pixels_x, pixels_y, 0, 2, 0, die, False)  # noqa: F821
print(f"wrote {out}, {pixels_x} x {pixels_y} pixels")  # noqa: F821
