#!/usr/bin/env python3
# Rawson-AEC layout picture for the documents

import argparse

from PIL import Image

parser = argparse.ArgumentParser(description="Scale a layout picture down to a given width.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# Scale with area averaging, so that thin cells stay visible as shades
picture = Image.open(arguments.source).convert("RGB")
height = round(picture.height * arguments.width / picture.width)
small = picture.resize((arguments.width, height), Image.Resampling.BOX)
small = small.quantize(colors=64)
small.save(arguments.target, optimize=True)
print(f"wrote {arguments.target}, {arguments.width} x {height}")
