source constraints/itp_func.sdc

# A register that the netlist does not have. The floorplan stage must stop on
# this exception, since it matches nothing:
#   make floorplan FLOW_SDC=tests/cases/flow_unmatched.sdc FLOW_DIR=build/flow-case
set_false_path -to [get_pins no_such_register/D]
