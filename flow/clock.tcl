source flow/setup.tcl
source flow/checks.tcl
load_libraries
read_db $flow_dir/4_place.odb
read_constraints $::env(FLOW_SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The platform estimates clock wires at 51 ohm/um, which is no layer between
# M4 and M7. The tree is judged on M5.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree and hung
# on the register tree after it, beside an ungated register.
set sram_clock_pins {}
set ungated_registers {}
foreach inst [macro_instances] {
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 60 "[$inst getName]/$sram_clock_pin has no clock net"
  }
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    set master [$sink_inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$sink isInputSignal]} {
      dict set ungated_registers [$sink_inst getName] $sink_inst
    }
  }
  lappend sram_clock_pins $pin
}
if {![dict size $ungated_registers]} {
  utl::error FLW 63 "no register shares the SRAM clock net"
}
foreach pin $sram_clock_pins { $pin disconnect }

# CLOCK TREE
timed clock_tree_synthesis {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none \
    -delay_buffer_derate $clock_delay_buffer_derate
}

# CLOCK PORT BUFFER
# The port's driving cell is a BUFx2, which is slow on the trunk's first wire.
# A strong buffer is placed at the pin to drive it.
set clock_port [$block findBTerm $clock_name]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set port_y [expr {[$port_box yMax] / double([$block getDbUnitsPerMicron]) + 1.0}]
insert_buffer -net $clock_name -buffer_cell $clock_root_buffer \
  -location [list $port_x $port_y] -buffer_name clock_port_buffer -net_name clock_port

# LATENCY BALANCING BUFFERS
# The tree builder delays the whole ungated tree by about 65 ps to match the
# deepest gated branch, which put every sink over the insertion cap. The delay
# buffers on the trunk above the ungated registers are taken out. Those inside
# the gated branches stay, because they balance the gates among themselves.
set delay_buffers {}
set register [lindex [dict values $ungated_registers] 0]
set net [[$register findITerm CLK] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
  set net [[$inst findITerm A] getNet]
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, driven from the
# net above the register leaf nearest to it. Hung on the leaf itself, the
# macro pin arrived up to 85 ps after the leaf's flops.
set leaf_nets {}
dict for {name inst} $ungated_registers {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set leaf_nets [$net getName] [$driver getInst]
}
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  dict for {name driver} $leaf_nets {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $pin connect $parent
  set macro_pin [[$pin getInst] getName]/$sram_clock_pin
  lassign [$nearest getLocation] driver_x driver_y
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $macro_pin] \
    -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_macro_buffer -net_name clock_macro
  utl::info FLW 62 "$macro_pin below [$parent getName]"
}

# CLOCK NET REPAIR
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
timed detailed_placement {
  detailed_placement
}

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean clock arrival once the tree is built, so the
# SDC is read again with that flag set.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
timed repair_timing_setup {
  repair_timing -setup -setup_margin $cts_setup_margin
}
timed repair_timing_hold {
  repair_timing -hold -hold_margin $cts_hold_margin
}

# DETAILED PLACEMENT
timed detailed_placement {
  detailed_placement
  optimize_mirroring
}
check_placement -verbose

# TIMING
estimate_parasitics -placement
set timing_report [report_file cts_timing.rpt]
report_checks -path_delay max -group_path_count $timing_report_paths \
  -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

write_db $flow_dir/5_cts.odb
write_verilog $flow_dir/5_cts.v
