# Expects 48.5% starting utilization, a point and a half below the 50% that
# the floorplan has. check_floorplan must report utilization:
#   FLOW_DIR=build/flow FLOW_OVERRIDES=tests/cases/floorplan_utilization_off.tcl \
#     openroad -exit -no_init scripts/check_floorplan.tcl
set core_utilization 0.485
