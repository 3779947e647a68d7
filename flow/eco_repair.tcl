source flow/setup.tcl
source flow/checks.tcl
set round $::env(ECO_ROUND)
read_stage_database $flow_dir/6_3_eco.odb $route_corners
set_dont_use $place_dont_use
foreach corner $route_corners {
  read_spef -corner $corner [report_file eco_round[expr {$round - 1}].spef]
}
set block [ord::get_db_block]

set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

# HOLD FROM THE EXTRACTED TIMING
# Each endpoint that the measurement left below the hold margin gets delay
# cells in front of its pin before anything else changes, while every net
# still has its extracted parasitics. On r09's database repair_timing -hold
# reported the east-edge input registers mended and added nothing, since the
# nets that repair_design had touched read without parasitics by then.
# A cell gives about 15 ps at FF, and an endpoint needs 100 ps of setup slack
# to take one (eco_hold_delay_step, eco_hold_delay_setup).
remove_fillers
set unit [$block getDbUnitsPerMicron]
set delay_cells 0
# The paths are read to names first, since a property query may free them.
set hold_pins {}
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path pin]]
}
foreach name [lsort -unique $endpoints] {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < $eco_hold_delay_setup} continue
  dict set hold_pins $name [list $pin [get_property $pin slack_min]]
}
# Incremental global routing starts ahead of the delay cells. Started after
# them, it gave no guide to the nets between delay cells that legalization
# left in place, and the router left three of them open in run r16.
global_route -start_incremental
dict for {name item} $hold_pins {
  lassign $item pin slack
  set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_delay_step)))}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set cell eco_hold_${round}_[incr delay_cells]
    insert_buffer -buffer_cell $eco_hold_delay_cell -load_pins $pin \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name $cell -net_name ${cell}_net
  }
}
utl::info FLW 92 "ECO round $round: $delay_cells delay cells at [dict size $hold_pins] hold endpoints"

# REPAIR
repair_design
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

utl::info FLW 91 [format "ECO round %d after repair: setup %.1f ps, hold %.1f ps" \
  $round [worst_slack -max] [worst_slack -min]]

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# TOUCHED NETS
# Nets whose pins changed or moved lose their wires. Only they are routed
# again, by flow/eco_route.tcl.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
# Nets named in the last round's markers are routed again too, so that the
# router may move the neighbour that the window held fixed. After an ECO
# round these are the markers that the checker found on the merged block.
set marker_file [report_file [expr {$round == 1 ? "route_drc.rpt" : "eco_round[expr {$round - 1}]_check.rpt"}]]
set handle [open $marker_file]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $name $net }
}
close $handle
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Incremental global routing also takes the wires off every net that the
# repair changed and then restored, with its pin count as before. Any net
# left without a wire is routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { dict set touched [$net getName] $net }
}
utl::info FLW 81 "ECO round $round: [llength $changed] cells changed, [dict size $touched] nets to reroute"
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

set handle [open [report_file eco_round$round.nets] w]
puts $handle [join [dict keys $touched] \n]
close $handle
write_db $flow_dir/6_3_eco.odb
