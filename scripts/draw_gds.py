import argparse
import re
import sys

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layer_properties")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layer_properties)
view.max_hier()

# routing layers from M3 up in solid colours, so that the macro row and the
# straps stand out from the cells' own M1 and M2
colours = {"M3": 0x00C000, "M4": 0xFF4040, "M5": 0xFFC000, "M6": 0xC040FF, "M7": 0x00D0D0}
shown = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    match = re.search(r"\b(M[1-9])\b.*drawing", node.name)
    node.visible = bool(match) and match.group(1) in colours
    if node.visible:
        node.fill_color = colours[match.group(1)]
        node.frame_color = colours[match.group(1)]
        node.dither_pattern = 0
        shown += 1
    layers.next()
if shown != len(colours):
    sys.exit(f"draw_gds: found {shown} of the layers {', '.join(colours)} in " + args.layer_properties)

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"draw_gds: wrote {args.png} ({args.width} x {height})")
