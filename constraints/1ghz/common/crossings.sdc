# RING CLOCK TO CORE CLOCK
set ring_to_core_sync [get_pins {u_core_registers.u_cfg_req_sync.stage/D u_core_registers.u_cnt_req_sync.stage/D}]
set ring_to_core_data [get_pins {u_core_registers.config_copy*/D}]

# The configuration and counter requests enter the core through two-flop
# synchronizers. The first stage's input is bounded to one core period so that
# the flop keeps most of a cycle to settle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_sync

# The held configuration is stable from one ring cycle before the request rises
# until it is acknowledged, and is loaded two core cycles after the request. One
# core period bounds its skew against the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_data

# The clocks are unrelated, so these registers have no hold relation to the
# ring clock.
set_false_path -hold -from [get_clocks ring_clk] -to [concat $ring_to_core_sync $ring_to_core_data]

# CORE CLOCK TO RING CLOCK
set core_to_ring_sync [get_pins {u_ring.u_core_reset_n_sync.stage/D u_ring.u_cfg_ack_sync.stage/D u_ring.u_cnt_ack_sync.stage/D}]
set core_to_ring_data [get_pins {u_ring.shadows*/D}]

# The core reset status and the configuration and counter acknowledges enter
# the ring domain through two-flop synchronizers, bounded as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_sync

# The counter snapshot is held from before the acknowledge rises until the ring
# withdraws its request, and the shadows load it on the synchronized
# acknowledge. One core period bounds its skew against the acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_data

# The clocks are unrelated, so these registers have no hold relation to the
# core clock.
set_false_path -hold -from [get_clocks clk] -to [concat $core_to_ring_sync $core_to_ring_data]
