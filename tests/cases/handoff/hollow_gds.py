import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (19, 20, 30, 40, 50):
        layout.clear_layer(index)
layout.write(target)
