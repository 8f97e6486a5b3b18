"""ECO layout picture."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with the cells of an ECO marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--cells", required=True, help="names of the cells that the ECO added, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    return parser.parse_args()


def cell_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def main():
    arguments = parse_arguments()
    sizes = cell_sizes(arguments.lef)
    with open(arguments.cells) as cells:
        marked = {line.strip() for line in cells if line.strip()}

    # Read the die and the placed components
    with open(arguments.def_file) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")

    # Draw each kind of cell on a layer of its own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("scheat_ilx")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "eco"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"macro": 0, "cell": 0, "eco": 0}
    for name, master, x, y, orient in placement.findall(section):
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if block else "eco" if name in marked else "cell"
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    print(f"eco_picture: {counts['cell']} cells, {counts['macro']} macros, {counts['eco']} of {len(marked)} ECO cells marked")

    # Save the whole die
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = {
        "die": ("#000000", "#ffffff", 1),
        "macro": ("#406080", "#a0c0e0", 0),
        "cell": ("#c8c8c8", "#c8c8c8", 0),
        "eco": ("#d01010", "#d01010", 0),
    }
    for kind, layer in layers.items():
        frame, fill, hollow = styles[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco_picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
