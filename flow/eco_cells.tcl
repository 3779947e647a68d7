source flow/setup.tcl
source flow/checks.tcl

# CLOCK DRIVERS ON THE ROUTED BLOCK
# Two rules for the cells that drive a clock net, judged on the extracted
# block at the typical corner:
# - Slew. Every flop on the net sees at most $eco_clock_slew_target ps. A
#   driver over it takes the next size of its own kind (clock gate or
#   buffer) that brings the net under the target on the present wires.
#   Run r27 left one 21-sink leaf of an ICGx5 at 61.4 ps against sign-off's
#   60 ps at the typical corner.
# - Supply. Both rails of its row are fed from the strap grid within
#   $eco_rail_feed_limit um of the cell's centre. A driver further off moves
#   to the nearest free place in a row that meets the rule. Clock drivers
#   switch every cycle: in run r27 a BUFx24 of the 1 GHz tree drew 25 uW at
#   the end of a 20 um rail segment whose straps stop at a macro's grid halo,
#   and dropped 3.33% of VDD, while the rest of that segment drew 3 uW.
#
# ECO_STEP check counts the drivers that break either rule, from the SPEF of
# round ECO_ROUND, into eco_roundN_cells.status. ECO_STEP fix reads the SPEF
# of the round before, resizes and moves them in the ECO database, legalizes,
# takes the wires off their nets, and lists those nets in
# eco_roundN_cells.nets for the window route. ECO_CELLS_DATABASE and
# ECO_CELLS_SPEF name another database and SPEF for a check by hand.
# Sign-off allows 60 ps of slew at the registers' clock pins at the typical
# corner; the ECO keeps 4 ps of it for the new wires. 5.4 um is the 850 MHz
# strap pitch. The settings stay in this file, so that no stage before the
# ECO changes with them.
set rail_layer M2
set eco_clock_slew_target 56.0
set eco_rail_feed_limit 5.4
set eco_rail_move_span 5.0
set eco_clock_size_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

set round $::env(ECO_ROUND)
set step $::env(ECO_STEP)
if {$step ni {check fix}} { utl::error FLW 190 "unknown step $step" }
set database $flow_dir/6_3_eco.odb
if {[info exists ::env(ECO_CELLS_DATABASE)]} { set database $::env(ECO_CELLS_DATABASE) }
set spef [report_file eco_round[expr {$step eq "fix" ? $round - 1 : $round}].spef]
if {[info exists ::env(ECO_CELLS_SPEF)]} { set spef $::env(ECO_CELLS_SPEF) }
foreach file [list $database $spef] {
  if {![file exists $file]} { utl::error FLW 191 "no file $file" }
}

read_stage_database $database TT
read_spef $spef
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# The clock network: every net that the tree marks as a clock net.
proc clock_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  if {![llength $nets]} { utl::error FLW 202 "no clock nets in the database" }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The slew rule counts registers' clock pins, as sign-off does: a flop's
# clock pin, and not a clock gate's or a macro's. A net without one reads 0.
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 192 "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Sizes of each kind, smallest first, by the name before the Vt suffix.
proc next_sizes {master_name} {
  global eco_clock_size_ladders
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master_name -> base vt]} { return {} }
  foreach ladder $eco_clock_size_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0} {
      set sizes {}
      foreach size [lrange $ladder [expr {$index + 1}] end] { lappend sizes ${size}_ASAP7_75t_$vt }
      return $sizes
    }
  }
  return {}
}

# FEEDS
# A rail is fed where a via leaves the rail layer for the straps above.
# Feeds are kept by the rail's height, as the centres' x in DBU.
set feeds {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 193 "no supply net $net_name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne $rail_layer} continue
      dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![dict size $feeds]} { utl::error FLW 194 "no vias above the $rail_layer rails" }

# Distance in um from x (DBU) to the nearest feed of the rail at height y.
proc feed_distance {y x} {
  global feeds unit
  if {![dict exists $feeds $y]} { return 1e9 }
  set best 1e9
  foreach feed [dict get $feeds $y] { set best [expr {min($best, abs($feed - $x))}] }
  return [expr {double($best) / $unit}]
}

proc cell_feed {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {max([feed_distance [$box yMin] $x], [feed_distance [$box yMax] $x])}]
}

# FINDINGS
set findings {}
set lines {}
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set slew [worst_sink_slew $net]
  set feed [cell_feed $inst]
  set rules {}
  if {$slew > $eco_clock_slew_target} { lappend rules slew }
  if {$feed > $eco_rail_feed_limit} { lappend rules supply }
  lappend lines [list $slew $feed [$inst getName] [[$inst getMaster] getName] [$net getName] $rules]
  if {[llength $rules]} { lappend findings [list $inst $net $rules] }
}
set report [open [report_file eco_round${round}_cells_$step.rpt] w]
puts $report "# Clock net drivers of round $round ($step), from $spef: worst sink slew at TT (ps), rail feed distance (um)"
puts $report "# Targets: slew $eco_clock_slew_target ps, feed $eco_rail_feed_limit um"
foreach line [lsort -real -decreasing -index 0 $lines] {
  lassign $line slew feed name master net rules
  puts $report [format "%7.1f %7.2f %-60s %-26s %s %s" $slew $feed $name $master $net $rules]
}
close $report
utl::info FLW 195 "round $round: [llength $lines] clock drivers, [llength $findings] break the slew or supply rule"

if {$step eq "check"} {
  set handle [open [report_file eco_round${round}_cells.status] w]
  puts $handle [llength $findings]
  close $handle
  exit
}

# FIX
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
global_route -start_incremental
set changed {}

# Sizes first, since a larger cell moves when it is legalized.
foreach finding $findings {
  lassign $finding inst net rules
  if {"slew" ni $rules} continue
  set name [$inst getName]
  set before [[$inst getMaster] getName]
  set chosen ""
  foreach size [next_sizes $before] {
    if {[[ord::get_db] findMaster $size] eq "NULL"} continue
    replace_cell [get_cells [string map {\\ ""} $name]] $size
    set chosen $size
    if {[worst_sink_slew $net] <= $eco_clock_slew_target} break
  }
  if {$chosen eq ""} { utl::error FLW 196 "$name ($before): no larger size to take" }
  utl::info FLW 197 [format "%s: %s to %s, worst sink slew %.1f ps" $name $before $chosen [worst_sink_slew $net]]
  dict set changed $name $inst
}

# Free stretches of a row, in DBU, between the cells that stand in it.
proc row_gaps {row} {
  global block
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
    if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
    lappend taken [list [$ibox xMin] [$ibox xMax]]
  }
  set gaps {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low > $start} { lappend gaps [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} { lappend gaps [list $start [$box xMax]] }
  return $gaps
}

# The nearest place, by displacement, in a row within $eco_rail_move_span um
# where both rails are fed within the limit and the cell fits on the sites.
proc fed_place {inst} {
  global block unit eco_rail_move_span eco_rail_feed_limit
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set span [expr {round($eco_rail_move_span * $unit)}]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {abs([$rbox yMin] - $y0) > $span || [$rbox yMax] - [$rbox yMin] != [$box yMax] - [$box yMin]} continue
    set site [[$row getSite] getWidth]
    foreach gap [row_gaps $row] {
      lassign $gap low high
      # Sites from the row's origin, nearest to the cell's present x.
      set first [expr {[$rbox xMin] + (($low - [$rbox xMin] + $site - 1) / $site) * $site}]
      set last [expr {$high - $width}]
      if {$last < $first} continue
      set want [expr {min(max($x0, $first), $last)}]
      set x [expr {$first + (($want - $first) / $site) * $site}]
      foreach candidate [list $x [expr {$x + $site}]] {
        if {$candidate < $first || $candidate > $last} continue
        set centre [expr {$candidate + $width / 2}]
        set feed [expr {max([feed_distance [$rbox yMin] $centre], [feed_distance [$rbox yMax] $centre])}]
        if {$feed > $eco_rail_feed_limit} continue
        set cost [expr {abs($candidate - $x0) + abs([$rbox yMin] - $y0)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate [$rbox yMin] [$row getOrient] $feed]
        }
      }
    }
  }
  return $best
}

foreach finding $findings {
  lassign $finding inst net rules
  if {"supply" ni $rules} continue
  set name [$inst getName]
  set place [fed_place $inst]
  if {$place eq ""} {
    utl::error FLW 198 "$name: no place with fed rails within $eco_rail_move_span um"
  }
  lassign $place cost x y orient feed
  set box [$inst getBBox]
  utl::info FLW 199 [format "%s: moved from (%.3f, %.3f) to (%.3f, %.3f), rails fed within %.2f um" \
    $name [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}] $feed]
  $inst setOrient $orient
  $inst setLocation $x $y
  dict set changed $name $inst
}

# LEGALIZATION
# Unchanged cells are locked, so only the resized and moved drivers move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# A driver that legalization left on an unfed rail stops the stage.
dict for {name inst} $changed {
  set feed [cell_feed $inst]
  if {$feed > $eco_rail_feed_limit} {
    utl::error FLW 200 [format "%s: rails fed %.2f um away after legalization" $name $feed]
  }
}

# TOUCHED NETS
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
utl::info FLW 201 "round $round: [dict size $changed] clock drivers changed, [dict size $touched] nets to reroute"
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

set handle [open [report_file eco_round${round}_cells.nets] w]
puts $handle [join [dict keys $touched] \n]
close $handle
write_db $flow_dir/6_3_eco.odb
