import argparse
import os
import struct
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Streams a routed DEF to GDS, with each cell's own layout in place of its LEF view.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    parser.add_argument("--date", nargs=6, type=int, required=True, metavar=("Y", "M", "D", "h", "m", "s"))
    arguments = parser.parse_args()

    # LAYER MAP AND VIEWS
    # Every view is named by its full path: the reader counts other paths from the DEF's
    # folder, and a view that it misses costs vias or a whole macro with a warning alone.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    options.lefdef_config.macro_resolution_mode = 2

    # DESIGN
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit("merge: %d top cells in %s" % (len(top), arguments.def_file))

    # CELLS WITHOUT A LAYOUT
    # Every cell below the top must have drawn content, but for the macros named as allowed
    # to stay empty.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top[0].cell_index():
            continue
        if cell.is_empty() and not any(cell.name.startswith(name) for name in arguments.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit("merge: no layout for %s" % ", ".join(sorted(empty)[:10]))

    # FIXED DATES
    # The library and every structure get the date given, in place of the time of writing, so
    # that a rebuild of the same sources gives the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    stamped = set_dates(arguments.out, arguments.date)
    print("merge: wrote %s, %d cells, %d dates set to %s" % (arguments.out, layout.cells(), stamped,
                                                              " ".join(map(str, arguments.date))))


def set_dates(path, date):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    stamp = struct.pack(">12h", *(date + date))
    position = 0
    stamped = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record in (0x0102, 0x0502):
            if length != 28:
                sys.exit("merge: a date record of %d bytes at %d" % (length, position))
            data[position + 4:position + 28] = stamp
            stamped += 1
        if record == 0x0400:
            break
        position += length
    if stamped < 2:
        sys.exit("merge: found %d date records in %s" % (stamped, path))
    with open(path, "wb") as stream:
        stream.write(data)
    return stamped


if __name__ == "__main__":
    main()
