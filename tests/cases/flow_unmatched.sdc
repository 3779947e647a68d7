source constraints/itp_func.sdc

# A register that the netlist does not have. The floorplan stage must stop on
# this exception, since it matches nothing.
set_false_path -to [get_pins no_such_register/D]
