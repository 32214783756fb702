# ============================================================================
# gds_stamp.py  GDS written again without time stamps
# ============================================================================

# The stream writer stamps each library and cell with the time of writing,
# so two builds of the same layout differ. Sign-off recognizes a block's
# earlier run by the hash of its GDS, so the file is written again with the
# stamps left out. Run as: klayout -b -r gds_stamp.py -rd gds=FILE

import pya

layout = pya.Layout()
layout.read(gds)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds + ".tmp", options)

import os
os.replace(gds + ".tmp", gds)
