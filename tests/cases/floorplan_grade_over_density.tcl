# The 1 GHz grade's settings with a placement density under the floorplan's
# utilization, which the grade's utilization check must reject.
source flow/1ghz.tcl
set place_density 0.40
