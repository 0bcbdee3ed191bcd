#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import box_of, read_def, read_lef  # noqa: E402

# LAYERS
# Outline, macros, then overflow in three bands of usage over capacity.
LAYERS = [
    ("die", 1, 0xffffff, 0x404040),
    ("macro", 2, 0x8080c0, 0x303050),
    ("over_100", 10, 0xf0d000, 0xf0d000),
    ("over_150", 11, 0xf08000, 0xf08000),
    ("over_200", 12, 0xe00000, 0xe00000),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    masters = read_lef(options.lef)
    layout_data = read_def(options.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    index = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}

    west, south, east, north = layout_data["die"]
    top.shapes(index["die"]).insert(db.DBox(west, south, east, north))
    for component in layout_data["components"].values():
        if masters[component["master"]]["class"] == "BLOCK" and component["place"]:
            top.shapes(index["macro"]).insert(db.DBox(*box_of(component, masters)))

    # OVERFLOW
    text = Path(options.report).read_text()
    pattern = re.compile(r"capacity:(\d+)\s+usage:(\d+).*?bbox = \(([\d.]+),\s*([\d.]+)\) - \(([\d.]+),\s*([\d.]+)\)",
                         re.S)
    count = 0
    for match in pattern.finditer(text):
        capacity, usage = int(match.group(1)), int(match.group(2))
        ratio = usage / capacity if capacity else 10.0
        band = "over_200" if ratio >= 2.0 else "over_150" if ratio >= 1.5 else "over_100"
        top.shapes(index[band]).insert(db.DBox(*[float(match.group(number)) for number in range(3, 7)]))
        count += 1

    # PICTURE
    with tempfile.TemporaryDirectory() as folder:
        path = str(Path(folder) / "congestion.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for name, number, fill, frame in LAYERS:
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/0@1" % number
            properties.name = name
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if number >= 10 else 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.max_hier()
        view.zoom_fit()
        view.save_image(options.png, 1600, int(1600 * (north - south) / (east - west)) + 40)
    print("%d congested gcell edges drawn in %s" % (count, options.png))


if __name__ == "__main__":
    main()
