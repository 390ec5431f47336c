#!/usr/bin/env python3
# GDS copy with a planted fault

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one reference removed or the top cell renamed.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-one", metavar="CELL", help="remove one reference to CELL from the top cell")
    parser.add_argument("--rename-top", metavar="NAME", help="give the top cell another name")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()

    # remove the first reference
    if arguments.drop_one:
        references = [instance for instance in top.each_inst() if instance.cell.name == arguments.drop_one]
        if not references:
            sys.exit(f"gds fault: no reference to {arguments.drop_one} in {top.name}")
        references[0].delete()
        print(f"gds fault: removed one of {len(references)} references to {arguments.drop_one}")

    # rename the top cell
    if arguments.rename_top:
        print(f"gds fault: renamed {top.name} to {arguments.rename_top}")
        top.name = arguments.rename_top

    layout.write(arguments.copy)
    print(f"gds fault: wrote {arguments.copy}")


if __name__ == "__main__":
    main()
