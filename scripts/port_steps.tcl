# Usage: FLOW_DIR=... HANDOFF_DIR=... [FLOW_OVERRIDES=...] PORT_STEPS_CORNER=SS
#   PORT_STEPS_SDC=<shift SDC> openroad -threads 1 -exit -no_init scripts/port_steps.tcl
#
# Measures, on the final database with its hand-off SPEF and the same setup
# as the model tables (flow/timing_model_tables.tcl: scan_en free, no SDC
# driving cell or load, no derates), where OpenSTA's figures of an output
# port step as its load grows. OpenSTA's DMP delay calculation reduces the
# port net to a pi model (C2, Rpi, C1, with the port load in C1) and takes
# its zero-C2 form once C2 is below a thousandth of C1. The effective
# capacitance then jumps, and so do the port's delay and transition. A
# table interpolates linearly, so no model follows such a step to better
# than half its height at the middle of the segment that holds it.
#
# For each output port the script finds by bisection the load at which
# C2 falls below C1 / 1000, and times every port at 0.01 fF below and above
# its own step load at once. A port whose step load lies beyond
# PORT_STEPS_CEILING (fF, the model's load limit) is listed as outside.
source flow/setup.tcl
source flow/checks.tcl

proc fail {message} {
  puts "FAIL port_steps: $message"
  exit 1
}

foreach name {PORT_STEPS_CORNER PORT_STEPS_SDC HANDOFF_DIR PORT_STEPS_CEILING} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(PORT_STEPS_CORNER)
set spef $::env(HANDOFF_DIR)/itp.spef
set ceiling $::env(PORT_STEPS_CEILING)
foreach file [list $flow_dir/6_final.odb $spef $::env(PORT_STEPS_SDC)] {
  if {![file exists $file]} { fail "$file does not exist" }
}

load_libraries $corner
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
unset ::flow_scan_free
rename set_driving_cell steps_set_driving_cell
rename set_load steps_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_constraints $::env(PORT_STEPS_SDC)
rename set_driving_cell {}
rename set_load {}
rename steps_set_driving_cell set_driving_cell
rename steps_set_load set_load
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_input_transition 1 [all_inputs]

# Loads as a dict of port name to fF; the SPEF is read again after a load
# change, as in the model tables, since OpenSTA keeps reduced parasitics.
proc apply_loads {loads} {
  dict for {name load} $loads { set_load $load [get_ports $name] }
  read_spef $::spef
  sta::find_timing_paths -path_delay min_max -group_path_count 1
}

proc driver_of {name} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
  }
  if {[llength $drivers] != 1} { fail "port $name has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

# The pi model and the effective capacitance of the rising arc into the
# port's driver, from report_dcalc.
proc pi_model {driver} {
  set cell [get_cells -of_objects $driver]
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin }
  }
  if {[llength $inputs] != 1} { fail "driver [get_full_name $driver] has [llength $inputs] inputs" }
  utl::redirectStringBegin
  report_dcalc -from [lindex $inputs 0] -to $driver -max -digits 5
  set report [utl::redirectStringEnd]
  if {![regexp {Pi model C2=([0-9.eE+-]+) Rpi=([0-9.eE+-]+) C1=([0-9.eE+-]+), Ceff=([0-9.eE+-]+)} \
      $report -> c2 rpi c1 ceff]} {
    fail "no pi model in the delay calculation of [get_full_name $driver]"
  }
  return [list $c2 $rpi $c1 $ceff]
}

proc port_figures {name} {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set figures {}
  foreach extreme {max min} {
    foreach rf {rise fall} {
      dict set figures transition_$extreme/$rf [expr {[$vertex slew $rf $extreme] * 1e12}]
      set latest {}
      set paths [$vertex path_iterator $rf $extreme]
      while {[$paths has_next]} {
        set arrival [expr {[[$paths next] arrival] * 1e12}]
        if {$latest eq "" || ($extreme eq "max" ? $arrival > $latest : $arrival < $latest)} { set latest $arrival }
      }
      $paths finish
      if {$latest ne ""} { dict set figures delay_$extreme/$rf $latest }
    }
  }
  return $figures
}

set ports [lsort [lmap port [all_outputs] {get_full_name $port}]]
set drivers [dict create]
foreach name $ports { dict set drivers $name [driver_of $name] }

# STEP LOADS
# C2 and C1 both follow the load, so each port's step load is found by
# bisection, every port at its own load in each round, to 0.005 fF.
proc zero_c2 {pi} {
  lassign $pi c2 rpi c1
  return [expr {$c2 < $c1 * 1e-3}]
}
set top 200.0
set low [dict create]
set high [dict create]
apply_loads [dict create {*}[concat {*}[lmap name $ports {list $name $top}]]]
foreach name $ports {
  if {[zero_c2 [pi_model [dict get $drivers $name]]]} {
    dict set low $name 0.1
    dict set high $name $top
  }
}
while {1} {
  set loads {}
  dict for {name value} $low {
    if {[dict get $high $name] - $value > 0.005} {
      dict set loads $name [expr {($value + [dict get $high $name]) / 2.0}]
    }
  }
  if {[dict size $loads] == 0} break
  apply_loads $loads
  dict for {name load} $loads {
    if {[zero_c2 [pi_model [dict get $drivers $name]]]} { dict set high $name $load } else { dict set low $name $load }
  }
}
set step_loads {}
foreach name $ports {
  if {[dict exists $high $name]} { dict set step_loads $name [dict get $high $name] }
}

# FIGURES ACROSS EACH STEP
set below {}
set above {}
dict for {name load} $step_loads {
  dict set below $name [expr {$load - 0.01}]
  dict set above $name [expr {$load + 0.01}]
}
apply_loads $below
dict for {name load} $step_loads {
  dict set figures_below $name [port_figures $name]
  dict set pi_below $name [pi_model [dict get $drivers $name]]
}
apply_loads $above
dict for {name load} $step_loads {
  dict set figures_above $name [port_figures $name]
  dict set pi_above $name [pi_model [dict get $drivers $name]]
}

set inside 0
set over_two 0
set over_four 0
foreach name $ports {
  if {![dict exists $step_loads $name]} {
    puts [format "STEP %s %s none up to %.0f fF" $corner $name $top]
    continue
  }
  set load [dict get $step_loads $name]
  lassign [dict get $pi_below $name] c2 rpi c1 ceff_below
  set ceff_above [lindex [dict get $pi_above $name] 3]
  set largest 0.0
  set largest_key {}
  dict for {key value} [dict get $figures_above $name] {
    if {![dict exists $figures_below $name $key]} { fail "$name: $key only above the step" }
    set step [expr {$value - [dict get $figures_below $name $key]}]
    if {abs($step) > abs($largest)} { set largest $step; set largest_key $key }
  }
  set where [expr {$load <= $ceiling ? "inside" : "outside"}]
  if {$where eq "inside"} {
    incr inside
    if {abs($largest) > 2.0} { incr over_two }
    if {abs($largest) > 4.0} { incr over_four }
  }
  puts [format "STEP %s %s at %.3f fF (%s the limit of %.1f fF): C2 %.5f fF, Rpi %.5f kohm, Ceff %.3f to %.3f fF, largest step %.2f ps (%s)" \
    $corner $name $load $where $ceiling $c2 $rpi $ceff_below $ceff_above $largest $largest_key]
}
puts [format "SUMMARY %s: %d output ports, %d steps inside the load limit, %d over 2 ps, %d over 4 ps" \
  $corner [llength $ports] $inside $over_two $over_four]
