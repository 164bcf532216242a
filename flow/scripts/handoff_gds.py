import os

import klayout.db as kdb

layout = kdb.Layout()
layout.read(os.environ["GDS_FILE"])
tops = layout.top_cells()
print("top_cells", " ".join(sorted(cell.name for cell in tops)))
if len(tops) == 1:
    top = tops[0]
    box = top.dbbox()
    print("bbox %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
    for block in os.environ.get("GDS_BLOCKS", "").split():
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == block)
        print("copies", block, copies)
print("done")
