#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
UNIT_GROUPS = [
    ("operand input", 0x4E9BFF, ["u_operand_input"]),
    ("skew and valid lines", 0x8FE3FF,
     ["u_west_skew_line", "u_north_skew_line", "u_control_line", "u_north_valid_line"]),
    ("stream scheduler, train injection", 0xB07CFF, ["u_stream_scheduler", "u_train_injection"]),
    ("east capture", 0xFF9F40, ["u_east_capture"]),
    ("south capture", 0xFFE04A, ["u_south_capture"]),
    ("comparator, check scheduler", 0xFF4B4B, ["u_comparator", "u_check_scheduler"]),
    ("result buffer", 0x5FD068, ["u_result_buffer"]),
    ("result output", 0x1FB89A, ["u_result_output"]),
    ("APB bridge, register file, resets", 0xFF7AD9,
     ["u_apb_bridge", "u_register_file", "u_core_reset_synchronizer",
      "u_apb_reset_synchronizer", "u_bridge_reset_synchronizer"]),
]
COLUMN_HUES = [0xE6194B, 0xF58231, 0xFFE119, 0x3CB44B, 0x42D4F4, 0x4363D8]
CLOCK_COLOUR = 0xFFFFFF
UNTRACED_COLOUR = 0x6A6A6A
ADDED_COLOUR = 0xFFFF00
SPARE_COLOUR = 0x00FFFF
DIMMED = 0.35
PIN_COLOURS = {"input": 0xB4FF3C, "output": 0xFF5AD0}
TILE_FILL, TILE_FRAME = 0x1E2833, 0xA8B6C4
SRAM_FILL, SRAM_FRAME = 0x3A2C20, 0xD8AE80
DIE_COLOUR = 0x8A8A8A
TEXT_COLOUR = 0xF2F2F2
BACKGROUND = 0x000000

# DRAWING SIZES
# Sizes are in steps of a 420th of the die, so both levels come out alike.
STEPS_PER_DIE = 420
TEXT_HEIGHT = 6
PIN_LENGTH = 4
CHARACTER_WIDTH = 0.85
OVERSAMPLING = 2

# NAMES
PE_NAME = re.compile(r"^g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]\.pe\.")
SRAM_NAME = re.compile(r"g_memory\\?\[(\d+)\\?\]")
CLOCK_NAME = re.compile(r"^(clkbuf_|clockgate\$|root_gate\.)")
CLOCK_MASTER = re.compile(r"^ICG")
LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Clock and scan pins tie every unit together, so they cast no vote.
SILENT_PINS = {"CLK", "GCLK", "SE", "SI"}
WIDEST_VOTING_NET = 32

DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
DEF_ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
               "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class PictureError(Exception):
    pass


def open_text(path):
    try:
        return open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")


# LEF
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


# DEF
def def_statements(handle, counts):
    """Yields each statement as one line, with the section it stands in."""
    section = None
    statement = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if not statement:
            words = stripped.split()
            if words[0] == "END":
                section = None
                counts["END " + words[-1]] = 1
                continue
            if words[0] in DEF_SECTIONS and stripped.endswith(";"):
                section = words[0]
                counts[section + " declared"] = int(words[1])
                continue
        statement.append(stripped)
        if stripped.endswith(";"):
            counts[section] += 1
            yield section, " ".join(statement)
            statement = []


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": [], "net_names": []}
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin_shape = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin_direction = re.compile(r"\+\s+DIRECTION\s+(\w+)")
    supply = re.compile(r"\+\s+USE\s+(POWER|GROUND)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    counts = collections.Counter()
    with open_text(path) as handle:
        for section, statement in def_statements(handle, counts):
            if section is None:
                words = statement.replace("(", " ").replace(")", " ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = db.Box(*(int(word) for word in words[1:5]))
            elif section == "COMPONENTS":
                match = component.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                shape, place = pin_shape.search(statement), pin_place.search(statement)
                if supply.search(statement) or not (shape and place):
                    continue
                direction = pin_direction.search(statement)
                position = db.Trans(DEF_ORIENTS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2))))
                centre = position * db.Box(*(int(value) for value in shape.groups())).center()
                is_output = bool(direction) and direction.group(1) == "OUTPUT"
                design["pins"].append((centre, "output" if is_output else "input"))
            elif section == "NETS":
                head = statement.split("+", 1)[0]
                design["nets"].append([pair for pair in connection.findall(head) if pair[0] != "PIN"])
                design["net_names"].append(head.split()[1])
    if design["units"] is None or design["die"] is None or not counts["END DESIGN"]:
        raise PictureError(f"{path}: no UNITS, DIEAREA or END DESIGN")
    for section in DEF_SECTIONS:
        if counts[section] != counts[section + " declared"]:
            raise PictureError(f"{path}: {counts[section]} of {counts[section + ' declared']} {section} read")
    if len(design["components"]) != counts["COMPONENTS"]:
        raise PictureError(f"{path}: {counts['COMPONENTS'] - len(design['components'])} components not placed")
    return design


# ASSIGNMENT
def propagate(labels, nets, candidates):
    """Gives each unnamed cell the label most of its labelled neighbours carry, nearest first."""
    cell_nets = collections.defaultdict(list)
    for index, members in enumerate(nets):
        for instance in members:
            cell_nets[instance].append(index)

    def unlabelled_neighbours(instances):
        return {other for instance in instances for net in cell_nets[instance]
                for other in nets[net] if other in candidates and other not in labels}

    frontier = unlabelled_neighbours(labels)
    while frontier:
        found = {}
        for instance in frontier:
            votes = collections.Counter(labels[other] for net in cell_nets[instance]
                                        for other in nets[net] if other in labels)
            found[instance] = max(votes.items(), key=lambda item: (item[1], str(item[0])))[0]
        labels.update(found)
        frontier = unlabelled_neighbours(found)


def unit_of(name):
    for label, _, prefixes in UNIT_GROUPS:
        if any(name.startswith(prefix + ".") for prefix in prefixes):
            return label
    return None


def pe_of(name):
    match = PE_NAME.match(name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def pe_colour(row, column):
    hue = COLUMN_HUES[column % len(COLUMN_HUES)]
    return hue if row % 2 == 0 else (hue >> 1) & 0x7F7F7F


# PICTURE
def darker(colour, factor):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (round(channel * factor) for channel in channels)
    return red << 16 | green << 8 | blue


class Picture:
    def __init__(self, units, step):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("PICTURE")
        self.step = step
        self.styles = []
        self.layers = {}
        self.texts = db.Box()
        # A text is drawn with a dot at its origin in the frame colour, so that colour is the background's.
        self.text_layer = self.layer("text", TEXT_COLOUR, BACKGROUND)

    def layer(self, key, fill, frame=None, solid=True):
        if key not in self.layers:
            index = len(self.layers) + 1
            self.layers[key] = self.layout.layer(index, 0)
            self.styles.append((index, fill, fill if frame is None else frame, solid))
        return self.layers[key]

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def dim(self, keys, factor):
        for position, key in enumerate(self.layers):
            if key in keys:
                index, fill, frame, solid = self.styles[position]
                self.styles[position] = (index, darker(fill, factor), darker(frame, factor), solid)

    def label(self, text, x, y, height=TEXT_HEIGHT, centred=False, vertical=False):
        height = round(height * self.step)
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        shape = db.Text(text, db.Trans(rotation, db.Vector(x, y)), height, -1)
        shape.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
        shape.valign = db.Text.VAlignCenter if centred else db.Text.VAlignBottom
        self.top.shapes(self.text_layer).insert(shape)
        # A text has no extent in the layout, so the picture is widened by an estimate of it.
        length = round(len(text) * CHARACTER_WIDTH * height)
        extent = db.Box(0, 0, length, height)
        if centred:
            extent.move(-length // 2, -height // 2)
        self.texts += db.Trans(rotation, db.Vector(x, y)) * extent

    def save(self, path, width, margin):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # The view draws its layers in list order, the last on top, so text goes last.
        for index, fill, frame, solid in self.styles[1:] + self.styles[:1]:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if solid else 1
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        extent = (self.top.bbox() + self.texts).enlarged(margin * self.step)
        extent = extent.to_dtype(self.layout.dbu)
        height = round(width * extent.height() / extent.width())
        try:
            view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, extent, False)
        except RuntimeError as error:
            raise PictureError(f"cannot write {path}: {error}")


def place_cells(design, macros):
    cells, left_out = [], 0
    for name, master, x, y, orient in design["components"]:
        view = macros.get(master)
        if view is None or view["size"] is None:
            raise PictureError(f"no LEF size for {master} ({name})")
        cell_class = view["class"] or ""
        if cell_class.startswith(LEFT_OUT_CLASSES):
            left_out += 1
            continue
        width, height = (round(size * design["units"]) for size in view["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, cell_class, db.Box(x, y, x + width, y + height)))
    return cells, left_out


def draw_cells(picture, design, cells, colour_by):
    labels, candidates, blocks, clock = {}, set(), [], set()
    for name, master, cell_class, box in cells:
        if cell_class.startswith("BLOCK"):
            blocks.append((name, master, box))
        elif name.startswith("spare_"):
            continue
        elif CLOCK_NAME.match(name) or CLOCK_MASTER.match(master):
            clock.add(name)
        else:
            candidates.add(name)
            label = unit_of(name) if colour_by == "unit" else pe_of(name)
            if label is not None:
                labels[name] = label
    if not labels:
        raise PictureError(f"no cell is named after a {colour_by}")
    named = len(labels)
    voting_nets = [[instance for instance, pin in members if pin not in SILENT_PINS]
                   for members in design["nets"] if len(members) <= WIDEST_VOTING_NET]
    propagate(labels, voting_nets, candidates)

    unit_colours = {label: colour for label, colour, _ in UNIT_GROUPS}
    row_heights = collections.defaultdict(list)
    for name, master, cell_class, box in cells:
        if name in clock:
            layer = picture.layer("clock", CLOCK_COLOUR)
        elif name in labels:
            label = labels[name]
            if colour_by == "unit":
                layer = picture.layer(("cells", label), unit_colours[label])
            else:
                layer = picture.layer(("cells", label), pe_colour(*label))
                row_heights[label[0]].append(box.center().y)
        elif name in candidates:
            layer = picture.layer("untraced", UNTRACED_COLOUR)
        elif name.startswith("spare_"):
            layer = picture.layer("spare", SPARE_COLOUR)
        else:
            continue
        picture.box(layer, box)
    print(f"cells: {named} named after a {colour_by}, {len(labels) - named} traced to one through nets, "
          f"{len(candidates) - len(labels)} untraced, {len(clock)} in the clock tree, {len(blocks)} blocks")
    rows_north_first = sorted(row_heights, key=lambda row: -sum(row_heights[row]) / len(row_heights[row]))
    return blocks, rows_north_first


def draw_blocks(picture, blocks):
    for name, master, box in blocks:
        centre = box.center()
        if master.startswith("fakeram"):
            picture.box(picture.layer("sram", SRAM_FILL, SRAM_FRAME), box)
            memory = SRAM_NAME.search(name)
            picture.label(f"SRAM {memory.group(1)}" if memory else master, centre.x, centre.y,
                          centred=True, vertical=True)
        else:
            picture.box(picture.layer("tile", TILE_FILL, TILE_FRAME), box)
            picture.label(name, centre.x, centre.y, centred=True)


def draw_pins(picture, design):
    die = design["die"]
    length = PIN_LENGTH * picture.step
    # A pin is narrower than a pixel, so its mark is one step wide.
    half = picture.step // 2
    for centre, direction in design["pins"]:
        layer = picture.layer(("pin", direction), PIN_COLOURS[direction])
        gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
                "south": centre.y - die.bottom, "north": die.top - centre.y}
        edge = min(gaps, key=gaps.get)
        if edge == "west":
            mark = db.Box(die.left - length, centre.y - half, die.left, centre.y + half)
        elif edge == "east":
            mark = db.Box(die.right, centre.y - half, die.right + length, centre.y + half)
        elif edge == "south":
            mark = db.Box(centre.x - half, die.bottom - length, centre.x + half, die.bottom)
        else:
            mark = db.Box(centre.x - half, die.top, centre.x + half, die.top + length)
        picture.box(layer, mark)


# LEGEND
def draw_pe_key(picture, rows_north_first, left, top):
    step = picture.step
    side = 8 * step
    picture.label("PE by row (north to south)", left, top - 6 * step)
    picture.label("and column (west to east)", left, top - 14 * step)
    y = top - 20 * step
    for row in rows_north_first:
        y -= side
        picture.label(str(row), left, y + step, height=5)
        for column in range(len(COLUMN_HUES)):
            x = left + 12 * step + column * side
            layer = picture.layer(("cells", (row, column)), pe_colour(row, column))
            picture.box(layer, db.Box(x, y, x + side - step, y + side - step))
    y -= side
    for column in range(len(COLUMN_HUES)):
        picture.label(str(column), left + 14 * step + column * side, y + step, height=5)
    return y - 6 * step


def draw_legend(picture, entries, left, top):
    step = picture.step
    y = top
    for caption, layer in entries:
        picture.box(layer, db.Box(left, y - 7 * step, left + 10 * step, y))
        picture.label(caption, left + 14 * step, y - 6.5 * step)
        y -= 12 * step
    return y


def draw_scale_bar(picture, left, y, length_um, units):
    step = picture.step
    layer = picture.layer("scale", TEXT_COLOUR)
    right = left + round(length_um * units)
    picture.box(layer, db.Box(left, y - step, right, y))
    picture.box(layer, db.Box(left, y - 3 * step, left + step, y + 2 * step))
    picture.box(layer, db.Box(right - step, y - 3 * step, right, y + 2 * step))
    picture.label(f"{length_um:g} um", left, y + 4 * step)


def legend_entries(picture, colour_by):
    entries = []
    if colour_by == "unit":
        entries += [(label, picture.layers[("cells", label)]) for label, _, _ in UNIT_GROUPS
                    if ("cells", label) in picture.layers]
    untraced = "logic not traced to a PE" if colour_by == "pe" else "logic not traced to a unit"
    named = {"clock": "clock buffers and gates", "untraced": untraced, "tile": "tile (mac_tile)",
             "sram": "SRAM (fakeram7_64x256)", "spare": "spare cells", "added": "cells added by the ECO",
             "rewired": "cells rewired by the ECO", ("pin", "input"): "input pin",
             ("pin", "output"): "output pin"}
    entries += [(caption, picture.layers[key]) for key, caption in named.items() if key in picture.layers]
    return entries


def pin_nets(design):
    """Each component's pins with the name of the net that each sits on."""
    nets = collections.defaultdict(dict)
    for name, members in zip(design["net_names"], design["nets"]):
        for instance, pin in members:
            nets[instance][pin] = name
    return nets


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Draws a placed level from its DEF into a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--colour-by", choices=["unit", "pe"], required=True)
    parser.add_argument("--mark-added", metavar="START_DEF",
                        help="draw the cells that this earlier DEF lacks on top, in a colour of their own")
    parser.add_argument("--mark-rewired", metavar="START_DEF",
                        help="draw the cells whose pins sit on other nets than in this earlier DEF on top")
    arguments = parser.parse_args()

    try:
        macros = read_lef_macros(arguments.lef)
        design = read_def(arguments.def_path)
        units, die = design["units"], design["die"]
        cells, left_out = place_cells(design, macros)
        print(f"cells: {left_out} fill, decap and tap cells left out")

        picture = Picture(units, max(1, round(max(die.width(), die.height()) / STEPS_PER_DIE)))
        picture.box(picture.layer("die", DIE_COLOUR, solid=False), die)
        blocks, rows_north_first = draw_cells(picture, design, cells, arguments.colour_by)
        draw_blocks(picture, blocks)
        if arguments.mark_added:
            start_names = {name for name, *_ in read_def(arguments.mark_added)["components"]}
            added = [box for name, master, cell_class, box in cells if name not in start_names]
            # The start's cells are dimmed, so that the few added ones stand out.
            picture.dim([key for key in picture.layers if key in ("clock", "untraced") or key[0] == "cells"],
                        DIMMED)
            for box in added:
                picture.box(picture.layer("added", ADDED_COLOUR), box)
            print(f"cells: {len(added)} added since {arguments.mark_added}")
        if arguments.mark_rewired:
            before = pin_nets(read_def(arguments.mark_rewired))
            after = pin_nets(design)
            rewired = [box for name, master, cell_class, box in cells if before.get(name) != after.get(name)]
            picture.dim([key for key in picture.layers if key in ("clock", "untraced") or key[0] == "cells"],
                        DIMMED)
            for box in rewired:
                picture.box(picture.layer("rewired", ADDED_COLOUR), box)
            print(f"cells: {len(rewired)} rewired since {arguments.mark_rewired}")
        draw_pins(picture, design)
        print(f"pins: {len(design['pins'])} signal pins")

        left, top = die.right + 20 * picture.step, die.top
        if arguments.colour_by == "pe":
            top = draw_pe_key(picture, rows_north_first, left, top)
        bottom = draw_legend(picture, legend_entries(picture, arguments.colour_by), left, top)
        scale_um = 100 if max(die.width(), die.height()) > 200 * units else 10
        draw_scale_bar(picture, left, bottom - 8 * picture.step, scale_um, units)

        picture.save(arguments.png, arguments.width, margin=8)
    except PictureError as error:
        print(f"layout picture: {error}", file=sys.stderr)
        return 1
    print(f"picture: {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
