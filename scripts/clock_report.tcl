# Usage: make clock-check, or
#   CLOCK_DATABASE=build/flow/5_cts.odb FLOW_DIR=build/flow FLOW_HOME=/opt/orfs/flow \
#     FLOW_SDC=constraints/itp_func.sdc openroad -exit -no_init scripts/clock_report.tcl
# Insertion is the late rising arrival of clk at each flop and macro clock pin,
# with propagated clocks at SS and the SDC's derates. The placed database
# (build/flow/4_place.odb) is the failing case: it has no tree, and the script
# must stop with "no clock tree" and exit 1.

source flow/setup.tcl
source flow/checks.tcl

set insertion_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

if {![info exists ::env(CLOCK_DATABASE)] || ![file exists $::env(CLOCK_DATABASE)]} {
  fail "no database (set CLOCK_DATABASE)"
}
load_libraries
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# SINKS
set block [ord::get_db_block]
set root_net [$block findNet $clock_name]
if {$root_net eq "NULL"} { fail "no net named $clock_name" }
set sinks {}
set on_port 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set name [$inst getName]/[[$pin getMTerm] getName]
  set sta_pin [get_pins $name]
  if {$clock_name ni [get_full_name [get_property $sta_pin clocks]]} continue
  if {[$pin getNet] eq $root_net} { incr on_port }
  if {[$master isBlock]} { incr macro_count }
  lappend sinks [list $name $sta_pin]
}
if {![llength $sinks]} { fail "no sinks of $clock_name" }
if {$on_port} { fail "no clock tree: $on_port of [llength $sinks] sinks hang on the $clock_name port net" }

# INSERTION AND SKEW
sta::worst_slack_cmd max
set arrivals {}
foreach sink $sinks {
  lassign $sink name sta_pin
  set arrival [get_property $sta_pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} { fail "no arrival at $name" }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] minimum first
lassign [lindex $arrivals end] maximum last
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$maximum - $minimum}]

puts [format "clock %s: %d sinks (%d macros)" $clock_name [llength $arrivals] $macro_count]
puts [format "insertion min %.1f ps at %s" $minimum $first]
puts [format "insertion max %.1f ps at %s" $maximum $last]
puts [format "insertion mean %.1f ps" $mean]
puts [format "skew %.1f ps" $skew]

set failed 0
foreach {label value limit} [list insertion $maximum $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s %.1f ps against %.1f ps" $verdict $label $value $limit]
}
exit $failed
