# Closes the gap between backs of facing macros to less than nothing, so that
# the target cache columns overlap weight columns WB and EB. The floorplan stage
# must stop on the illegal macros.
set macro_back_gap -4.0
