#!/usr/bin/env python3
"""Placement picture of the floorplan."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

REGION_COLOURS = {
    "primary": 0x1F4E9C,
    "primary_loop": 0x2A9D8F,
    "checker": 0xE07B00,
    "checker_loop": 0x7B3FA0,
}
SPARE_COLOUR = 0xFF0022
SPARE_FLOP_COLOUR = 0xFFC000
MACRO_GATE_COLOUR = 0x00A0FF
MACRO_GATE_NAME = re.compile(r".*u_payload_store\W.*_gate\W")
SPARE_NAME = re.compile(r"spare_(primary|checker|shared)_(\d+)_([a-z0-9]+)$")
SPARE_TAGS = {"primary": "P", "checker": "C", "shared": "S"}
OTHER_COLOURS = [0x8C564B, 0x6B8E23, 0xBC8F00, 0x17BECF]
SHARED_COLOUR = 0x8A8A8A
MACRO_COLOUR = 0x3C3C3C
STRIP_COLOUR = 0x5A5A5A
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"placement picture: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def lighten(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (int(value + (255 - value) * share) for value in channels)
    return (red << 16) | (green << 8) | blue


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        name = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) > 1:
                    site = words[1]
                elif words[0] == "SIZE" and not name and site and len(words) >= 4:
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and len(words) > 1:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"master {name} has no SIZE in the LEF files")
    return masters, sites


def statements(lines):
    """Yield the tokens of each '- name ... ;' statement of a DEF section."""
    tokens = []
    for line in lines:
        words = line.split()
        if words and words[0] == "END":
            if tokens:
                fail(f"unterminated statement in the {words[1] if len(words) > 1 else ''} section")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    fail("DEF ends inside a section")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    design = {"name": "", "units": None, "die": None, "rows": [], "regions": None,
              "components": None, "groups": {}}
    skip = ("NETS", "SPECIALNETS", "VIAS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
            "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                design["die"] = db.Box(*numbers)
            elif keyword == "ROW":
                origin_x, origin_y = int(words[3]), int(words[4])
                count_x, step_x = int(words[7]), int(words[11])
                design["rows"].append((words[2], origin_x, origin_y, count_x, step_x))
            elif keyword in skip:
                for line in def_file:
                    if line.startswith("END " + keyword):
                        break
                else:
                    fail(f"DEF ends inside {keyword}")
            elif keyword == "REGIONS":
                design["regions"] = read_regions(statements(def_file))
            elif keyword == "COMPONENTS":
                design["components"] = read_components(statements(def_file))
            elif keyword == "GROUPS":
                design["groups"] = read_groups(statements(def_file))
    if design["units"] is None:
        fail("no UNITS DISTANCE in the DEF")
    if design["die"] is None:
        fail("no DIEAREA in the DEF")
    if not design["rows"]:
        fail("no ROW in the DEF")
    if design["regions"] is None:
        fail("no REGIONS section in the DEF")
    if design["components"] is None:
        fail("no COMPONENTS section in the DEF")
    return design


def read_regions(section):
    regions = {}
    for tokens in section:
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"unreadable region: {' '.join(tokens[:8])}")
        name = tokens[1]
        numbers = []
        for token in tokens[2:]:
            if token == "+":
                break
            if re.fullmatch(r"-?\d+", token):
                numbers.append(int(token))
        if not numbers or len(numbers) % 4:
            fail(f"region {name} has no whole boxes")
        regions[name] = [db.Box(*numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
    return regions


def read_components(section):
    components = {}
    for tokens in section:
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"unreadable component: {' '.join(tokens[:8])}")
        name, master = tokens[1], tokens[2]
        location = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens):
                location = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[name] = (master, location)
    return components


def read_groups(section):
    groups = {}
    for tokens in section:
        if len(tokens) < 2 or tokens[0] != "-":
            fail(f"unreadable group: {' '.join(tokens[:8])}")
        name = tokens[1]
        members = []
        region = None
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            members.append(tokens[index])
            index += 1
        while index < len(tokens):
            if tokens[index] == "REGION" and index + 1 < len(tokens):
                region = tokens[index + 1]
            index += 1
        groups[name] = (region, members)
    return groups


def region_of_cells(design):
    """Map each grouped component to the region of its group."""
    owner = {}
    components = design["components"]
    for group, (region, members) in design["groups"].items():
        if region is None:
            region = group
        if region not in design["regions"]:
            fail(f"group {group} names region {region}, which the DEF does not define")
        missing = 0
        for member in members:
            if member in components:
                owner[member] = region
            elif "*" in member:
                pattern = re.compile(re.escape(member).replace("\\*", ".*") + "$")
                for name in components:
                    if pattern.match(name):
                        owner[name] = region
            else:
                missing += 1
        if missing:
            fail(f"group {group} lists {missing} instances that are not in COMPONENTS")
    return owner


def first_clear(spots, width, height, obstacles):
    """Return the index of the first lower-left corner whose label overlaps no obstacle, or None."""
    for index, (x, y) in enumerate(spots):
        label = db.DBox(x, y, x + width, y + height).enlarged(0.3, 0.3)
        if not any(label.overlaps(other) for other in obstacles):
            return index
    return None


def cluster_order(cluster):
    """Sort clusters by region, then by number."""
    match = re.fullmatch(r"spare_(primary|checker|shared)_(\d+)", cluster)
    if not match:
        return (len(SPARE_TAGS), 0)
    return (list(SPARE_TAGS).index(match.group(1)), int(match.group(2)))


def parse_box(variable):
    text = os.environ.get(variable, "").strip()
    if not text:
        return None
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        fail(f"{variable} must be 'x0 y0 x1 y1' in um, not '{text}'")
    return values


class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.units = units
        self.top = self.layout.create_cell("placement")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, dither=0, width=1, line_style=-1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, dither, width, line_style))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def um(self, value):
        return int(round(value * self.units))

    def size(self, string, height):
        """Return the width and height in um of a label."""
        bounds = self.generator.text(string, self.layout.dbu, height / 0.7).bbox()
        return bounds.width() / self.units, bounds.height() / self.units

    def text(self, layer, halo, string, x, y, height, anchor="left"):
        """Write a label with its lower left (or lower centre) at x, y in um."""
        shapes = self.generator.text(string, self.layout.dbu, height / 0.7)
        bounds = shapes.bbox()
        shift_x = self.um(x) - bounds.left
        if anchor == "centre":
            shift_x -= bounds.width() // 2
        shapes.move(shift_x, self.um(y) - bounds.bottom)
        if halo is not None:
            self.box(halo, shapes.bbox().enlarged(self.um(0.3), self.um(0.3)))
        self.top.shapes(layer).insert(shapes)
        return (bounds.width() + self.um(0.3)) / self.units

    def save(self, path, target, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, dither, line_width, line_style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line_width
            if line_style >= 0:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * target.height() / target.width()))
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 1, 1, 0, target, False)
        return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--title", default="", help="text after the design name")
    options = parser.parse_args()
    base_die = parse_box("PICTURE_BASE_DIE")
    base_core = parse_box("PICTURE_BASE_CORE")

    print(f"placement picture: reading {len(options.lef)} LEF files")
    masters, sites = read_lefs(options.lef)
    print(f"placement picture: reading {options.design}")
    design = read_def(options.design)
    units = design["units"]
    die = design["die"]
    owner = region_of_cells(design)

    # Derive the core from the rows
    core = db.Box()
    for site, origin_x, origin_y, count_x, step_x in design["rows"]:
        if site not in sites:
            fail(f"site {site} of the rows is not in the LEF files")
        height = int(round(sites[site] * units))
        core += db.Box(origin_x, origin_y, origin_x + count_x * step_x, origin_y + height)

    # Give each region a colour, in a light shade for its cells and a lighter one for its area
    picture = Picture(units)
    known = list(REGION_COLOURS)
    region_names = sorted(design["regions"],
                          key=lambda name: (known.index(name) if name in known else len(known), name))
    colours = {}
    fallback = iter(OTHER_COLOURS * len(region_names))
    for name in region_names:
        colours[name] = REGION_COLOURS.get(name) or next(fallback)
    tint_layers = {name: picture.layer(lighten(colours[name], 0.88)) for name in region_names}
    cell_layers = {name: picture.layer(lighten(colours[name], 0.55)) for name in region_names}
    shared_layer = picture.layer(lighten(SHARED_COLOUR, 0.6))
    frame_layers = {name: picture.layer(colours[name], dither=1, width=2) for name in region_names}
    macro_layer = picture.layer(MACRO_COLOUR, frame=0x000000)
    strip_layer = picture.layer(STRIP_COLOUR, dither=9, width=2)
    base_core_layer = picture.layer(0x000000, dither=1, width=1, line_style=2)
    core_layer = picture.layer(0x707070, dither=1, width=1)
    die_layer = picture.layer(0x000000, dither=1, width=2)
    spare_layer = picture.layer(SPARE_COLOUR)
    flop_layer = picture.layer(SPARE_FLOP_COLOUR, frame=0x000000, width=2)
    gate_layer = picture.layer(MACRO_GATE_COLOUR, frame=0x000000, width=2)
    cluster_layer = picture.layer(SPARE_COLOUR, dither=1, width=2)
    leader_layer = picture.layer(0xB00018)
    halo_layer = picture.layer(0xFFFFFF, frame=0xFFFFFF)
    text_layer = picture.layer(0x000000)
    spare_text_layer = picture.layer(0xB00018)

    for name, boxes in design["regions"].items():
        for box in boxes:
            picture.box(tint_layers[name], box)
            picture.box(frame_layers[name], box)

    # Sort the placed cells into regions, macros and spares
    counts = {name: 0 for name in region_names}
    shared = 0
    macros = 0
    unplaced = 0
    spares = {}
    spare_flops = []
    macro_gates = []
    macro_boxes = []
    for name, (master_name, location) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            fail(f"master {master_name} of {name} is not in the LEF files")
        kind = master["class"]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        if location is None:
            unplaced += 1
            continue
        x, y, orient = location
        width, height = (picture.um(value) for value in master["size"])
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            picture.box(macro_layer, box)
            macro_boxes.append(db.DBox(box.left / units, box.bottom / units, box.right / units, box.top / units))
            macros += 1
        elif name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match and match.group(3).startswith("flop"):
                spare_flops.append(box)
            else:
                # Draw a spare at least 0.8 um across, so that a single cell shows at 1600 px
                grow_x = max(0, picture.um(0.8) - box.width()) // 2
                grow_y = max(0, picture.um(0.8) - box.height()) // 2
                picture.box(spare_layer, box.enlarged(grow_x, grow_y))
            cluster = f"spare_{match.group(1)}_{match.group(2)}" if match else "spare_unnamed"
            spares.setdefault(cluster, []).append((name, box, owner.get(name, "shared")))
        elif name in owner:
            picture.box(cell_layers[owner[name]], box)
            counts[owner[name]] += 1
            if master_name.startswith("ICG") and MACRO_GATE_NAME.match(name):
                macro_gates.append(box)
        else:
            picture.box(shared_layer, box)
            shared += 1
    # Draw each spare flop as a diamond 1.6 um across over its cell
    reach = picture.um(0.8)
    for box in spare_flops:
        centre = box.center()
        picture.top.shapes(flop_layer).insert(db.Polygon([
            db.Point(centre.x - reach, centre.y), db.Point(centre.x, centre.y + reach),
            db.Point(centre.x + reach, centre.y), db.Point(centre.x, centre.y - reach)]))
    # Draw each macro clock gate as a triangle 2 um across over its cell
    for box in macro_gates:
        centre = box.center()
        picture.top.shapes(gate_layer).insert(db.Polygon([
            db.Point(centre.x - reach, centre.y - reach), db.Point(centre.x + reach, centre.y - reach),
            db.Point(centre.x, centre.y + reach)]))
    placed = sum(counts.values()) + shared + macros + sum(len(cells) for cells in spares.values())
    if placed == 0:
        fail("the DEF has no placed cell")

    print(f"placement picture: die {die.width() / units:.3f} x {die.height() / units:.3f} um, "
          f"core ({core.left / units:.3f} {core.bottom / units:.3f}) ({core.right / units:.3f} "
          f"{core.top / units:.3f}) um")
    for name in region_names:
        print(f"placement picture: region {name}: {len(design['regions'][name])} boxes, {counts[name]} cells")
    print(f"placement picture: no region: {shared} cells")
    print(f"placement picture: macros: {macros}, macro clock gates: {len(macro_gates)}")
    if unplaced:
        print(f"placement picture: WARNING {unplaced} cells are not placed and are not drawn")

    # Outline the die, the core, and the strip given up from the base outline
    picture.box(die_layer, die)
    picture.box(core_layer, core)
    extent = db.Box(die)
    strip_label = None
    if base_die or base_core:
        if base_die:
            base = db.Box(*(picture.um(value) for value in base_die))
            strip = db.Region(base) - db.Region(die)
            extent += base
        else:
            base = db.Box(*(picture.um(value) for value in base_core))
            strip = db.Region(base) - db.Region(core)
        if base_core:
            base_core_box = db.Box(*(picture.um(value) for value in base_core))
            picture.box(base_core_layer, base_core_box)
            extent += base_core_box
        if strip.is_empty():
            print("placement picture: the base outline gives up no strip")
        else:
            picture.top.shapes(strip_layer).insert(strip)
            bounds = strip.bbox()
            strip_label = (f"strip given up: {bounds.width() / units:.3f} x {bounds.height() / units:.3f} um",
                           bounds)
            print(f"placement picture: {strip_label[0]}, ({bounds.left / units:.3f} {bounds.bottom / units:.3f}) "
                  f"({bounds.right / units:.3f} {bounds.top / units:.3f}) um")

    # Frame each spare cluster
    margin = picture.um(1.0)
    frames = {}
    for cluster, cells in spares.items():
        bounds = db.Box()
        for _, box, _ in cells:
            bounds += box
        frames[cluster] = bounds.enlarged(margin, margin)
        picture.box(cluster_layer, frames[cluster])
    frame_boxes = [db.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units)
                   for frame in frames.values()]

    # Label the largest box of each region near its north-west corner, where
    # the label covers no cluster and no macro
    taken = []
    for name, boxes in design["regions"].items():
        largest = max(boxes, key=lambda box: box.area())
        left, top, right = largest.left / units, largest.top / units, largest.right / units
        width, height = picture.size(name, 2.0)
        spots = [(left + 0.8 + shift / 2, top - 3.0 - drop) for drop in (0.0, 3.0, 6.0)
                 for shift in range(0, max(1, int(2 * (right - left - width - 1.6))))]
        chosen = first_clear(spots, width, height, frame_boxes + macro_boxes)
        x, y = spots[0 if chosen is None else chosen]
        picture.text(text_layer, halo_layer, name, x, y, 2.0)
        taken.append(db.DBox(x, y, x + width, y + height).enlarged(0.3, 0.3))
    if strip_label:
        text, bounds = strip_label
        x, y = bounds.center().x / units, bounds.center().y / units - 1.0
        width, height = picture.size(text, 2.0)
        picture.text(text_layer, halo_layer, text, x, y, 2.0, anchor="centre")
        taken.append(db.DBox(x - width / 2, y, x + width / 2, y + height).enlarged(0.3, 0.3))

    # Tag each cluster with its region's letter and its number. A tag goes
    # to the first place around its frame that is clear of other labels and
    # frames, and one set farther off gets a leader line.
    crowded = 0
    for cluster in sorted(spares, key=cluster_order):
        cells = spares[cluster]
        match = re.fullmatch(r"spare_(primary|checker|shared)_(\d+)", cluster)
        tag = f"{SPARE_TAGS[match.group(1)]}{match.group(2)}" if match else "?"
        frame = frames[cluster]
        left, bottom, right, top = (value / units for value in (frame.left, frame.bottom, frame.right, frame.top))
        width, height = picture.size(tag, 1.6)
        middle = (bottom + top - height) / 2
        near = [(left, top + 0.3), (right - width, top + 0.3), (right + 0.4, middle), (left - 0.4 - width, middle),
                (left, bottom - 0.3 - height), (right - width, bottom - 0.3 - height)]
        far = []
        for step in range(1, 5):
            lift = step * (height + 0.8)
            far += [(left, top + 0.3 + lift), (left, bottom - 0.3 - height - lift),
                    (right + 0.4 + lift, middle), (left - 0.4 - width - lift, middle)]
        spots = near + far
        chosen = first_clear(spots, width, height, taken + frame_boxes)
        if chosen is None:
            chosen = 0
            crowded += 1
        x, y = spots[chosen]
        picture.text(spare_text_layer, halo_layer, tag, x, y, 1.6)
        taken.append(db.DBox(x, y, x + width, y + height).enlarged(0.3, 0.3))
        if chosen >= len(near):
            start = db.DPoint(min(max(x + width / 2, left), right), min(max(y + height / 2, bottom), top))
            end = db.DPoint(min(max(start.x, x), x + width), min(max(start.y, y), y + height))
            picture.top.shapes(leader_layer).insert(
                db.Path([db.Point(picture.um(start.x), picture.um(start.y)),
                         db.Point(picture.um(end.x), picture.um(end.y))], picture.um(0.15)))
        places = sorted({region for _, _, region in cells})
        print(f"placement picture: {cluster} ({tag}): {len(cells)} cells in {', '.join(places)}")
        if cluster == "spare_unnamed":
            print("placement picture: WARNING spare cells outside the spare_<region>_<n>_<cell> pattern: "
                  + " ".join(name for name, _, _ in cells[:5]))
    if crowded:
        print(f"placement picture: WARNING {crowded} cluster tags found no clear place and may overlap")
    spare_total = sum(len(cells) for cells in spares.values())
    print(f"placement picture: spare cells: {spare_total} in {len(spares)} clusters, {len(spare_flops)} flops")

    # Draw the legend in rows below the die, and the title above it
    left = extent.left / units
    right = extent.right / units
    entries = [(cell_layers[name], tint_layers[name], f"{name} ({counts[name]})") for name in region_names]
    entries.append((shared_layer, None, f"no region ({shared})"))
    entries.append((macro_layer, None, f"macro ({macros})"))
    entries.append((spare_layer, None, f"spare ({spare_total - len(spare_flops)})"))
    if spare_flops:
        entries.append((flop_layer, None, f"spare flop ({len(spare_flops)})"))
    if macro_gates:
        entries.append((gate_layer, None, f"macro clock gate ({len(macro_gates)})"))
    if strip_label:
        entries.append((strip_layer, None, "strip given up"))
    if spares:
        entries.append((None, None, "spare clusters: P<n>, C<n>, S<n> for spare_primary_<n>, "
                                    "spare_checker_<n>, spare_shared_<n>"))
    text_height = 2.2
    row_height = 4.5
    x = left
    y = extent.bottom / units - 5.0
    for fill, tint, text in entries:
        width = (5.0 if fill is not None else 0.0) + picture.size(text, text_height)[0]
        if x + width > right and x > left:
            x = left
            y -= row_height
        if fill is not None:
            swatch = db.Box(picture.um(x), picture.um(y), picture.um(x + 4.0), picture.um(y + 2.5))
            picture.box(fill, swatch)
            if tint is not None:
                picture.box(tint, swatch.enlarged(picture.um(0.4), picture.um(0.4)))
            x += 5.0
        x += picture.text(text_layer, None, text, x, y + 0.2, text_height) + 3.0
    bottom = y - 1.5
    title = f"{design['name']} placement {options.title}".strip()
    title += f", die {die.width() / units:.3f} x {die.height() / units:.3f} um"
    picture.text(text_layer, None, title, left, extent.top / units + 1.5, 2.5)
    top = extent.top / units + 5.5

    target = db.DBox(left - 2.0, bottom, right + 2.0, top)
    print(f"placement picture: writing {options.picture}")
    height = picture.save(options.picture, target, options.width)
    if not os.path.isfile(options.picture) or os.path.getsize(options.picture) == 0:
        fail(f"the picture {options.picture} was not written")
    print(f"placement picture: {options.width} x {height} px in {options.picture}")


if __name__ == "__main__":
    main()
