# a core sized at 62% is too short for the bands: the floorplan must stop
set utilization 0.62

# outputs, if any, go to a folder of their own
set ::env(BUILD) $build/cases/short_core
