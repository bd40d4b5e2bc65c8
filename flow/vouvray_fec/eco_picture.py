"""Picture of an ECO's area of the top: every placed standard cell in the
area as an outline, the cells that the ECO added filled in, and new flops in
a colour of their own.

Run with KLayout's Python (klayout -zz -r flow/vouvray_fec/eco_picture.py)
and the settings DEF, LEFS (the kit's cell LEFs), AREA ("x0 y0 x1 y1" in
um), PICTURE, and either CONES (release 1.1's eco_cones.tcl, whose gates and
two flops are the new cells) or START_DEF (the layout that the ECO started
from: every component that it lacks, fillers aside, is new, and an SDF* one
is a new flop).
"""

import os
import re

import pya


def masters(lef_files):
    """Width and height of each cell master, in um."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def new_cells(cones):
    """Names of the gates and flops that the ECO adds, as the DEF has them."""
    text = open(cones).read()
    gates = re.findall(r"^\s*\{(eco_cell_\d+) ", text, re.M)
    flops = []
    block = re.search(r"set eco_new_registers \{(.*?)\n\}", text, re.S)
    for name in re.findall(r"^\s*\{\{([^}]*)\}", block.group(1), re.M):
        flops.append(name.replace("[", "\\[").replace("]", "\\]"))
    if not gates or len(flops) != 2:
        raise SystemExit(f"eco_picture: {len(gates)} gates and {len(flops)} flops read from {cones}")
    return set(gates), set(flops)


def names_of(def_file):
    """Names of every component of a DEF."""
    names = set()
    in_components = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        raise SystemExit(f"eco_picture: no component read from {def_file}")
    return names


def added_cells(start_def, def_file):
    """Gates and flops of the DEF that the start DEF lacks, fillers aside."""
    start = names_of(start_def)
    gates, flops = set(), set()
    in_components = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                name, master = line.split()[1:3]
                if name in start or master.startswith("FILLER"):
                    continue
                (flops if master.startswith("SDF") else gates).add(name)
    if not gates and not flops:
        raise SystemExit(f"eco_picture: {def_file} adds no cell to {start_def}")
    return gates, flops


def components(def_file, area):
    """(name, master, x, y, orientation) of each placed component in the area."""
    units = None
    found = []
    x0, y0, x1, y1 = area
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_file) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    x, y = int(x) / units, int(y) / units
                    if x0 - 5 <= x <= x1 and y0 - 5 <= y <= y1:
                        found.append((name, master, x, y, orient))
    if units is None or not found:
        raise SystemExit(f"eco_picture: no placed component read from {def_file}")
    return found


def main():
    area = [float(v) for v in os.environ["AREA"].split()]
    sizes = masters(os.environ["LEFS"].split())
    if os.environ.get("START_DEF"):
        gates, flops = added_cells(os.environ["START_DEF"], os.environ["DEF"])
    else:
        gates, flops = new_cells(os.environ["CONES"])
    placed = components(os.environ["DEF"], area)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_area")
    kinds = {kind: layout.layer(number, 0) for number, kind in enumerate(("cell", "new", "flop"), 1)}
    count = {"cell": 0, "new": 0, "flop": 0}
    for name, master, x, y, orient in placed:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "flop" if name in flops else "new" if name in gates else "cell"
        count[kind] += 1
        top.shapes(kinds[kind]).insert(pya.DBox(x, y, x + width, y + height))
    if os.environ.get("START_DEF"):
        # An ECO whose cells lie in several places is drawn one area at a time.
        if count["new"] + count["flop"] == 0:
            raise SystemExit(f"eco_picture: none of the {len(gates)} new gates and {len(flops)} new flops in the area")
    elif count["new"] != len(gates) or count["flop"] != len(flops):
        raise SystemExit(f"eco_picture: found {count['new']} of {len(gates)} gates and "
                         f"{count['flop']} of {len(flops)} flops in the area")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"cell": (0x9a9a9a, 0x9a9a9a, 1), "new": (0xd02020, 0xd02020, 0),
              "flop": (0x1040d0, 0x1040d0, 0)}
    for kind, layer in kinds.items():
        props = pya.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        frame, fill, pattern = styles[kind]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(pya.DBox(*area))
    view.save_image(os.environ["PICTURE"], 520, int(520 * (area[3] - area[1]) / (area[2] - area[0])))
    print(f"eco_picture: {count['cell']} cells, {count['new']} of {len(gates)} new gates, "
          f"{count['flop']} of {len(flops)} new flops "
          f"in {area}, written to {os.environ['PICTURE']}")


main()
