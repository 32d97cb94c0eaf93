# the derivative's FIFO region made too small: 60 um wide in place of its derived width, so that its cells after
# repair exceed its free area at the placement density, and the floorplan must stop
set compact_fifo_width 60.0
