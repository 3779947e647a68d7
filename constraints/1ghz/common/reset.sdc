# rst_n and ring_rst_n are asynchronous and reach only their own domain's reset
# synchronizer, which asserts at once and releases on the second clock edge.
# Their wires are bounded to one core period so that a release is seen within
# a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No clock launches a reset edge, so there is no hold check to make.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
