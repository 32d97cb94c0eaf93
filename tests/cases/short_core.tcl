# a core 1,200 um tall is too short for the bands: the floorplan must stop
set frozen_core_height 1200.0

# outputs, if any, go to a folder of their own
set ::env(BUILD) $build/cases/short_core
