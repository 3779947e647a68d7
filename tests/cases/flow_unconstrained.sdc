source constraints/itp_func.sdc

# Drops the output budget of pred_valid, so the port has no check. The
# floorplan stage must stop on the unconstrained endpoint.
unset_output_delay [get_ports pred_valid]
