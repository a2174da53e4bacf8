"""Writes a GDS again without its time stamps, so that the change's GDS is the same byte for byte at each build.

usage: $PYTHON_EXE eco/gds_fixed_time.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
print(f"gds fixed time: {sys.argv[2]} written without time stamps")
