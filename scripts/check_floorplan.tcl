source flow/setup.tcl
source flow/checks.tcl

set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$flow_dir/4_place.odb"}]
set utilization_tolerance 0.01
set min_channel_width 10.0
set failures 0

proc verdict {name problems {detail ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] { puts "     $problem" }
    if {[llength $problems] > 20} { puts "     ... [llength $problems] in all" }
  } else {
    puts "PASS $name $detail"
  }
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

foreach file [list $floorplan_db $placed_db] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file does not exist"
    exit 1
  }
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[is_tap $master]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
# A grade built in another grade's outline reports its utilization and must
# stay under the placement density.
if {[info exists utilization_reported]} {
  if {$utilization > $place_density} {
    lappend problems [format "utilization %.1f%% is over the placement density of %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $place_density}]]
  }
} elseif {abs($utilization - $core_utilization) > $utilization_tolerance} {
  lappend problems [format "utilization %.1f%% is not within %.0f point of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
}
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  lappend problems [format "core aspect %.3f is not %.3f" $aspect $core_aspect]
}
verdict utilization $problems [format "(%.1f%% of a %.1f x %.1f um core at floorplan, aspect %.3f)" \
  [expr {100 * $utilization}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# PLACED DATABASE
read_db $placed_db
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [macro_instances]

verdict macro_legality [macro_problems] "([llength $macros] macros)"

# KEEP-OUTS
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[$keep_out xMin] <= $x1 && [$keep_out yMin] <= $y1 &&
        [$keep_out xMax] >= $x2 && [$keep_out yMax] >= $y2} {
      set covered 1
      break
    }
  }
  if {!$covered} { lappend problems "[$inst getName] has no placement keep-out over its halo" }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] &&
        [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      lappend problems "row [$row getName] runs into the halo of [$inst getName]"
      break
    }
  }
}
verdict keep_outs $problems [format "(%.1f um halo round every macro)" $macro_halo]

# MACRO ORIENTATION
# The signal pins of a macro lie on one vertical edge. The strip beyond that
# edge must be core area free of other macros for at least a channel's width.
set channel [expr {round($min_channel_width * [$block getDbUnitsPerMicron])}]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict set edges west 1
    } elseif {[$pin xMax] == [$box xMax]} {
      dict set edges east 1
    } else {
      dict set edges inside 1
    }
  }
  if {[dict size $edges] != 1 || [dict exists $edges inside]} {
    lappend problems "$name has signal pins on [join [dict keys $edges] { and }], not on one vertical edge"
    continue
  }
  if {[dict exists $edges west]} {
    set x1 [expr {[$box xMin] - $channel}]
    set x2 [$box xMin]
    set side west
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel}]
    set side east
  }
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend problems "$name ([$inst getOrient]) faces the core edge on the $side"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend problems "$name ([$inst getOrient]) faces [$other getName] on the $side"
      break
    }
  }
}
verdict macro_orientation $problems [format "(a %.0f um channel beyond every pin edge)" $min_channel_width]

# PIN SIDES
set order [read_pin_order $pin_order_file]
set problems {}
set listed {}
dict for {edge spec} $order {
  set previous ""
  foreach port [dict get $spec ports] {
    dict set listed $port 1
    set bterm [$block findBTerm $port]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend shapes $box }
    }
    if {![llength $shapes]} {
      lappend problems "$port has no pin shape"
      continue
    }
    set box [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    switch -- $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    }
    set wanted [expr {$edge in {south north} ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]
    if {!$on_edge} { lappend problems "$port is not on the $edge edge" }
    if {$layer ne $wanted} { lappend problems "$port is on $layer, not $wanted" }
    if {$previous ne "" && $along <= $previous} {
      lappend problems "$port is out of the listed order on the $edge edge"
    }
    if {$edge eq "east" && [$box yMax] > [$core yMin] + $south_band * $dbu} {
      lappend problems "$port lies above the south band"
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend problems "[$bterm getName] is missing from $pin_order_file"
  }
}
verdict pin_sides $problems "(as $pin_order_file lists them)"

# SCAN FLOPS
# Every flop but the four reset synchronizer stages, which take a reset port
# through its port buffer, is an SDFH with its SE pin driven from scan_en through buffers at most.
# The placer buffers scan_en as a chain, not a tree, so the trace follows up
# to 1,024 buffers and records the longest chain it walked.
proc driven_by_port {net port} {
  global driver_cache longest_chain
  for {set depth 0} {$depth < 1024} {incr depth} {
    if {$depth > $longest_chain} { set longest_chain $depth }
    if {[dict exists $driver_cache $net]} { return [dict get $driver_cache $net] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $port}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
proc reset_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set driver_cache {}
set problems {}
set scan_flops 0
set other_flops 0
set longest_chain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} continue
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName] has no scan enable"
    } else {
      set key [$net getName]
      if {![dict exists $driver_cache $key]} { dict set driver_cache $key [driven_by_port $net scan_en] }
      if {![dict get $driver_cache $key]} { lappend problems "[$inst getName] SE is not driven from scan_en" }
    }
  } elseif {[string match DFFASRHQN* $master_name] && [reset_port [$inst findITerm RESETN]] in {rst_n ring_rst_n}} {
    incr other_flops
  } else {
    lappend problems "[$inst getName] is a $master_name, not a scan flop"
  }
}
if {$other_flops != 4} { lappend problems "found $other_flops reset synchronizer flops, not 4" }
verdict scan_flops $problems "($scan_flops scan flops, $other_flops reset synchronizer flops, scan_en through up to $longest_chain buffers)"

# ROUTING LAYERS
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
    lappend problems "the flow routes signals up to $high"
  }
  if {[[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend problems "the flow routes signals from $low"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "signal net [$net getName] has special wiring on [$layer getName]"
      }
    }
  }
}
set top_supply {}
foreach bterm [$block getBTerms] {
  set power [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$power && $level > $top_level} {
        lappend problems "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
      if {$power} { dict set top_supply [[$box getTechLayer] getName] 1 }
    }
  }
}
if {[dict keys $top_supply] ne "M9"} {
  lappend problems "supply pins are on [join [dict keys $top_supply] {, }], not on M9 alone"
}
verdict routing_layers $problems "(signals $signal_layers, clocks $clock_layers, supply pins on M9)"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
