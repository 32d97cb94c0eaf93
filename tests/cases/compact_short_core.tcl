# 570 rows, one row under the shortest core in which the derivative's stack still fits (571 rows, 109 um under its
# derived 610); the table, snapped, then has 57.9 um below it against 60 um, and the floorplan must stop
set compact_rows 570
