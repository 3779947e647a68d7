# Drops the target cache columns a micron below the core, inside the die. The
# floorplan stage must stop on the illegal macros (place_macro refuses them
# with MPL-0034):
#   make floorplan FLOW_OVERRIDES=tests/cases/flow_macro_outside.tcl FLOW_DIR=build/flow-case
set south_band -1.0
