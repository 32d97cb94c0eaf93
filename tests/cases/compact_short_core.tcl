# the derivative's outline a little too small: twelve rows (32.64 um) fewer than its derived core, with the same
# width; the table, snapped, then has less than its 60 um below or above it, and the floorplan must stop
set compact_rows 598
