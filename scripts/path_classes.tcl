# Worst setup path of each path class at SS, on a placed, tree or routed
# database of the flow (CLASS_DATABASE), with the stage's parasitic estimate.
# Classes follow the budget table of the plan.
source flow/setup.tcl
source flow/checks.tcl
set database $::env(CLASS_DATABASE)
if {![file exists $database]} { utl::error FLW 180 "$database does not exist" }
set tree_built [expr {![string match *4_place.odb $database]}]
if {$tree_built} {
  read_stage_database $database SS
  set_wire_rc -clock -layer $clock_wire_layer
} else {
  load_libraries
  read_db $database
  read_constraints $::env(FLOW_SDC)
  set_parasitics
}
set routed [expr {[llength [[ord::get_db_block] getNets]] > 0 && [string match *6_* $database]}]
estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]

set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set classes [list \
  "request ports to registers" [list -from [get_ports {req_valid req_pc[*]}]] \
  "resolve and squash ports to registers" [list -from [get_ports {rslv_* squash_*}]] \
  "hashes to the macro address pins" [list -to [get_pins -of_objects $macros -filter "name =~ addr_in*"]] \
  "SRAM to the read registers" [list -from $macros -to [get_cells {u_read_stage.*}]] \
  "weights to scores" [list -from [get_cells {u_read_stage.weight_q*}] -to [get_cells {u_score.score_q*}]] \
  "scores to pick" [list -from [get_cells {u_score.*}] -to [get_cells {u_pick.*}]] \
  "update to the macro write data" [list -to [get_pins -of_objects $macros -filter "name =~ wd_in* || name =~ we_in* || name =~ ce_in*"]] \
  "registers to the ports" [list -to [all_outputs]] \
  "every path" {}]

puts [format "%-40s %10s %8s  %s" class "slack (ps)" failing "worst path"]
foreach {name filter} $classes {
  set paths [find_timing_paths -path_delay max {*}$filter -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { utl::error FLW 181 "no path in class $name" }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths { if {[get_property $path slack] < 0} { incr failing } }
  puts [format "%-40s %10.1f %8d  %s -> %s" $name [get_property $worst slack] $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
