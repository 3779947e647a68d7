# Reads a pin order in which rslv_ready has moved to the north edge, while the
# placed database keeps it on the east. check_floorplan must report pin_sides:
#   FLOW_DIR=build/flow FLOW_OVERRIDES=tests/cases/floorplan_wrong_side.tcl \
#     openroad -exit -no_init scripts/check_floorplan.tcl
set pin_order_file tests/cases/floorplan_wrong_side.pin_order
