# ----------------------------------------------------------------------------
# mark_cells.py
# Drawing commands that mark the ECO's cells on a layout picture
# ----------------------------------------------------------------------------
# python3 mark_cells.py CELLS.tsv DIE_WIDTH_UM DIE_HEIGHT_UM IMAGE_WIDTH IMAGE_HEIGHT > DRAW
#
# The layout picture is drawn at one pixel per micron with an even margin
# round the die, so a cell at (x, y) um lies at the margin plus x pixels
# from the left and the margin plus y pixels from the bottom.

import sys

cells, die_width, die_height, image_width, image_height = sys.argv[1:6]
die_width = float(die_width)
die_height = float(die_height)
image_width = int(image_width)
image_height = int(image_height)
margin_x = (image_width - die_width) / 2
margin_y = (image_height - die_height) / 2
if abs(margin_x - margin_y) > 2:
    sys.exit('mark_cells: the picture is not the die with an even margin')

count = 0
print('fill red stroke red')
for line in open(cells):
    if not line.strip() or line.startswith('#'):
        continue
    name, master, x, y = line.rstrip('\n').split('\t')
    px = margin_x + float(x)
    py = image_height - margin_y - float(y)
    print('circle %.0f,%.0f %.0f,%.0f' % (px, py, px + 7, py))
    count += 1
if count == 0:
    sys.exit('mark_cells: no cells in ' + cells)
sys.stderr.write('mark_cells: %d cells\n' % count)
