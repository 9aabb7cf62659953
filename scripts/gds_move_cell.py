# Copy a GDS with one cell moved

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="copy a GDS with one standard cell instance moved by one site")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("copy", help="GDS to write")
    parser.add_argument("--master", default="sg13g2_nand2_1", help="standard cell whose first instance is moved")
    parser.add_argument("--step", type=float, default=0.48, help="move to the east, um")
    args = parser.parse_args()

    # Read the layout
    print(f"move: reading {args.source}", flush=True)
    layout = db.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"move: {len(tops)} top cells in {args.source}")
        return 2
    top = tops[0]
    master = layout.cell(args.master)
    if master is None:
        print(f"move: no cell {args.master} in {args.source}")
        return 2

    # Take the instance nearest the lower left corner
    instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not instances:
        print(f"move: no instance of {args.master} in {top.name}")
        return 2
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans.disp

    # Move it and write the copy
    instance.transform(db.DTrans(args.step, 0.0))
    after = instance.dcplx_trans.disp
    print(f"move: {args.master} at ({before.x:.2f}, {before.y:.2f}) um moved to ({after.x:.2f}, {after.y:.2f}) um")
    layout.write(args.copy)
    print(f"move: wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
