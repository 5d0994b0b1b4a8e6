# GDS stream without write times

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: python3 flow/gds_without_time.py GDS")
path = sys.argv[1]

# Rewrite the stream in place, with the library and structure times set to zero, so that a rebuild gives the same file.
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"gds: {path} written without times, {layout.cells()} cells")
