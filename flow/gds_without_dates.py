import sys

import klayout.db as db

# The merge stamps the time of writing into every library and structure record. The layout is
# written again without them, so two builds of one layout give the same bytes.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
