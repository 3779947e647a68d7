# Usage: FLOW_DIR=... HANDOFF_DIR=... [FLOW_OVERRIDES=...] PORT_STEPS_CORNER=SS
#   PORT_STEPS_SDC=<shift SDC> PORT_STEPS_CEILING=<fF>
#   [PORT_STEPS_DATABASE=<odb>] [PORT_STEPS_SPEF=<spef>]
#   [PORT_STEPS_LOADS="<load axis, fF>"] [PORT_STEPS_TABLE=<file>]
#   openroad -threads 1 -exit -no_init scripts/port_steps.tcl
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
# C2 falls below C1 / 1000, to a bracket of 0.005 fF, and times every port
# at 0.01 fF below and above its own step load at once. A port whose step
# load lies beyond PORT_STEPS_CEILING (fF, the model's load limit) is listed
# as outside. PORT_STEPS_DATABASE and PORT_STEPS_SPEF replace the final
# database and the hand-off SPEF. With PORT_STEPS_LOADS, the load axis of the
# models, a bracket that holds a point of the axis is cut at that point, by
# the form the pi model takes there, so that each bracket lies in one load
# segment of the tables. PORT_STEPS_TABLE names the step table to write,
# which scripts/check_timing_model reads (its format is described at the
# end of this file).
source flow/setup.tcl
source flow/checks.tcl

proc fail {message} {
  puts "FAIL port_steps: $message"
  exit 1
}

foreach name {PORT_STEPS_CORNER PORT_STEPS_SDC PORT_STEPS_CEILING} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(PORT_STEPS_CORNER)
if {[info exists ::env(PORT_STEPS_SPEF)]} {
  set spef $::env(PORT_STEPS_SPEF)
} elseif {[info exists ::env(HANDOFF_DIR)]} {
  set spef $::env(HANDOFF_DIR)/itp.spef
} else {
  fail "neither PORT_STEPS_SPEF nor HANDOFF_DIR is set"
}
set database $flow_dir/6_final.odb
if {[info exists ::env(PORT_STEPS_DATABASE)]} { set database $::env(PORT_STEPS_DATABASE) }
set ceiling $::env(PORT_STEPS_CEILING)
if {![string is double -strict $ceiling] || $ceiling <= 0} { fail "PORT_STEPS_CEILING is $ceiling" }
set axis {}
if {[info exists ::env(PORT_STEPS_LOADS)]} {
  set previous 0
  foreach value $::env(PORT_STEPS_LOADS) {
    if {![string is double -strict $value] || $value <= $previous} {
      fail "PORT_STEPS_LOADS is not an increasing list of positive loads: $::env(PORT_STEPS_LOADS)"
    }
    lappend axis $value
    set previous $value
  }
  if {[llength $axis] < 2} { fail "PORT_STEPS_LOADS has fewer than two loads" }
}
foreach file [list $database $spef $::env(PORT_STEPS_SDC)] {
  if {![file exists $file]} { fail "$file does not exist" }
}

load_libraries $corner
read_db $database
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
# bisection, every port at its own load in each round, to 0.005 fF, between
# 0.1 fF, where the pi model must still have its C2, and 200 fF.
proc zero_c2 {pi} {
  lassign $pi c2 rpi c1
  return [expr {$c2 < $c1 * 1e-3}]
}
proc all_at {load} {
  global ports
  return [dict create {*}[concat {*}[lmap name $ports {list $name $load}]]]
}
set bottom 0.1
set top 200.0
set low [dict create]
set high [dict create]
set from_bottom [dict create]
apply_loads [all_at $bottom]
foreach name $ports {
  if {[zero_c2 [pi_model [dict get $drivers $name]]]} { dict set from_bottom $name 1 }
}
apply_loads [all_at $top]
foreach name $ports {
  if {![dict exists $from_bottom $name] && [zero_c2 [pi_model [dict get $drivers $name]]]} {
    dict set low $name $bottom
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

# A bracket that holds a load of the model's axis is cut there, by the form
# that the pi model takes at that very load, as the block's figure at that
# grid point has it.
set cut {}
dict for {name value} $low {
  foreach point $axis {
    if {$point > $value && $point < [dict get $high $name]} { dict set cut $name $point }
  }
}
if {[dict size $cut]} {
  apply_loads $cut
  dict for {name load} $cut {
    if {[zero_c2 [pi_model [dict get $drivers $name]]]} { dict set high $name $load } else { dict set low $name $load }
  }
}
puts "CUT [dict size $cut] brackets at a load of the axis"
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
set table {}
foreach name $ports {
  if {[dict exists $from_bottom $name]} {
    puts [format "STEP %s %s none: the zero-C2 form already at %.1f fF" $corner $name $bottom]
    lappend table [format "PORT %s ZERO %.1f" $name $bottom]
    continue
  }
  if {![dict exists $step_loads $name]} {
    puts [format "STEP %s %s none up to %.0f fF" $corner $name $top]
    lappend table [format "PORT %s NONE %.1f" $name $top]
    continue
  }
  set load [dict get $step_loads $name]
  lassign [dict get $pi_below $name] c2 rpi c1 ceff_below
  set ceff_above [lindex [dict get $pi_above $name] 3]
  set largest 0.0
  set largest_key {}
  set steps {}
  foreach key [lsort [dict keys [dict get $figures_above $name]]] {
    set value [dict get $figures_above $name $key]
    if {![dict exists $figures_below $name $key]} { fail "$name: $key only above the step" }
    set step [expr {$value - [dict get $figures_below $name $key]}]
    lappend steps $key [format %.3f $step]
    if {abs($step) > abs($largest)} { set largest $step; set largest_key $key }
  }
  foreach key [dict keys [dict get $figures_below $name]] {
    if {![dict exists $figures_above $name $key]} { fail "$name: $key only below the step" }
  }
  lappend table [format "PORT %s STEP %.6f %.6f %s" $name [dict get $low $name] $load $steps]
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

# STEP TABLE
# One line for each output port, in name order:
#   PORT <name> STEP <low> <high> <figure> <step> ...   the zero-C2 form
#     begins at a load above <low> and at or below <high> (fF); each figure
#     (delay_max/rise: the latest arrival at the port, rising; transition_min/
#     fall: the early transition, falling; and so on) steps by <step> ps,
#     above less below, measured 0.01 fF either side of <high>
#   PORT <name> NONE 200.0    no zero-C2 form up to 200 fF
#   PORT <name> ZERO 0.1      the zero-C2 form already at 0.1 fF
# after CORNER, LOADS (the model's load axis that cut the brackets, or none)
# and CEILING lines, and before END <number of ports>. It names no path, so
# that the table of one database is the same file in any checkout.
if {[info exists ::env(PORT_STEPS_TABLE)]} {
  set handle [open $::env(PORT_STEPS_TABLE) w]
  puts $handle "# Step table of the output ports at one corner: generated by scripts/port_steps.tcl"
  puts $handle "# on the final database and its SPEF (see that script for the format). Do not edit."
  puts $handle "CORNER $corner"
  puts $handle "LOADS [expr {[llength $axis] ? [join $axis] : "none"}]"
  puts $handle "CEILING $ceiling"
  foreach line $table { puts $handle $line }
  puts $handle "END [llength $ports]"
  close $handle
  puts "TABLE $::env(PORT_STEPS_TABLE)"
}
