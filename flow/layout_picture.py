# Layout picture by unit

import sys

import klayout.db as db
import klayout.lay as lay

# Colours of the named groups
# Cells with no group (repair buffers, ties, most logic that synthesis named
# itself) are grey.
PALETTE = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4",
           "#f032e6", "#bfef45", "#469990", "#9a6324", "#800000", "#000075"]

def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    # Build one layer per group
    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
        return layers[name]

    counts = {}
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            kind, group, numbers = fields[0], fields[1], [float(value) for value in fields[2:]]
            if kind == "die":
                points = [db.DPoint(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
                top.shapes(layer("outline")).insert(db.DPolygon(points))
                continue
            name = kind if kind in ("macro", "tap") or group == "-" else group
            top.shapes(layer(name)).insert(db.DBox(*numbers))
            counts[name] = counts.get(name, 0) + 1
    print("layout_picture: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))

    # Colour the layers and save
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    named = [name for name in layers if name not in ("outline", "macro", "tap", "cell")]
    for name, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        if name == "outline":
            colour, pattern = "#202020", 1
        elif name == "macro":
            colour, pattern = "#404040", 0
        elif name == "tap":
            colour, pattern = "#c0c0c0", 0
        elif name == "cell":
            colour, pattern = "#a0a0a0", 0
        else:
            colour, pattern = PALETTE[named.index(name) % len(PALETTE)], 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.update_content()
    view.zoom_fit()
    view.save_image(png_path, 2000, 1000)
    print(f"layout_picture: wrote {png_path}")

if __name__ == "__main__":
    main()
