source constraints/itp_func.sdc

# Drops the output budget of pred_valid, so the port has no check. The
# floorplan stage must stop on the unconstrained endpoint:
#   make floorplan FLOW_SDC=tests/cases/flow_unconstrained.sdc FLOW_DIR=build/flow-case
unset_output_delay -clock clk [get_ports pred_valid]
