source flow/setup.tcl
set round $::env(ECO_ROUND)
set step $::env(ECO_STEP)
read_db $flow_dir/6_3_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set routes_file [report_file eco_round$round.def]

set handle [open [report_file eco_round$round.nets]]
set names [split [string trim [read $handle]] \n]
close $handle

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { utl::error FLW 92 "no net $name" }
  return $net
}

# MERGE
# The routes of the window replace the wires of the touched nets. Each DEF
# path is encoded again point by point, with its vias and patches.
if {$step eq "merge"} {
  set handle [open $routes_file]
  set text [read $handle]
  close $handle
  regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $text -> nets_text
  set merged 0
  foreach statement [split $nets_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    set net [find_net $block $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![regexp {\+ ROUTED (.*)$} $statement -> routing]} continue
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string map {"(" " ( " ")" " ) "} $routing]]
    set count [llength $tokens]
    set x 0
    set y 0
    for {set i 0} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      if {$token in {NEW TAPER}} continue
      if {$token eq "("} {
        set end [lsearch -start $i $tokens ")"]
        lassign [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]] point_x point_y extension
        if {$point_x ne "*"} { set x $point_x }
        if {$point_y ne "*"} { set y $point_y }
        if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension }
        set i $end
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
      } elseif {[set layer [$tech findLayer $token]] ne "NULL" && [$layer getType] eq "ROUTING"} {
        set tapered [expr {[lindex $tokens [expr {$i + 1}]] eq "TAPER"}]
        if {$rule ne "NULL" && !$tapered && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          $encoder newPath $layer ROUTED $layer_rule
        } else {
          $encoder newPath $layer ROUTED
        }
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        utl::error FLW 93 "$name: cannot read '$token' in $routes_file"
      }
    }
    $encoder end
    incr merged
  }
  utl::info FLW 94 "$merged routed nets merged from $routes_file"

  # A touched net with two pins or more must have come back with a wire.
  set open_nets {}
  foreach name $names {
    set net [find_net $block $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    utl::error FLW 96 "[llength $open_nets] touched nets have no wire after the window route: [lrange $open_nets 0 9]"
  }
  write_db $flow_dir/6_3_eco.odb
  exit
}

# WINDOW
# The router visits every tile of the die in its first passes, even with a
# handful of nets to route: 42 and 36 minutes at 4 threads on r09's block.
# It therefore runs on a copy that holds only the neighbourhood of the touched
# nets, and the merge step copies their new wires back.
set_routing_layers -signal $signal_layers -clock $clock_layers
set unit [$block getDbUnitsPerMicron]
set margin [expr {round($eco_window_margin * $unit)}]
set tile [expr {round(2.0 * $unit)}]
set window {}
foreach name $names {
  set net [find_net $block $name]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  foreach guide [$net getGuides] { lappend boxes [$guide getBox] }
  foreach box $boxes {
    for {set i [expr {([$box xMin] - $margin) / $tile}]} {$i <= ([$box xMax] + $margin) / $tile} {incr i} {
      for {set j [expr {([$box yMin] - $margin) / $tile}]} {$j <= ([$box yMax] + $margin) / $tile} {incr j} {
        dict set window $i,$j 1
      }
    }
  }
}
proc in_window {box} {
  global window tile
  for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
    for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
      if {[dict exists $window $i,$j]} { return 1 }
    }
  }
  return 0
}

# Nets with a pin or a wire in the window stay. Every net but the touched
# ones becomes a special net without pins, its wires special wires, so the
# router sees them as fixed metal and never moves or trims one that the window
# cuts. The router looks for an access point on every pin of a net (DRT-0300).
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
}

set kept_insts {}
foreach inst [$block getInsts] {
  if {[in_window [$inst getBBox]]} { dict set kept_insts [$inst getName] 1 }
}
set touched {}
foreach name $names { dict set touched [[find_net $block $name] getName] 1 }
set removed_nets 0
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    if {[dict exists $kept_insts [[$iterm getInst] getName]]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    foreach guide [$net getGuides] {
      if {[in_window [$guide getBox]]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    odb::dbNet_destroy $net
    incr removed_nets
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_wire $net
    incr held_nets
  }
  foreach iterm [$net getITerms] { $iterm disconnect }
  $net clearGuides
  $net setSpecial
}
set removed_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $kept_insts [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed_insts
  }
}
utl::info FLW 95 "window of round $round: [dict size $window] tiles of 2 um, [dict size $kept_insts] cells and $held_nets held nets kept, $removed_insts cells and $removed_nets nets left out"

# DETAILED ROUTE
utl::teeStringBegin
set failed [catch {
  timed detailed_route {
    detailed_route -output_drc [report_file eco_drc.rpt] \
      -droute_end_iter $eco_route_end_iteration -verbose 1
  }
} message]
set log [utl::teeStringEnd]
set status [open [report_file eco_round${round}_window.status] w]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins]} { utl::error FLW 86 "detailed route failed: $message" }
  set handle [open [report_file eco_round$round.nets] a]
  foreach {match pin} $pins {
    set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    if {$inst eq "NULL"} { utl::error FLW 99 "no instance for pin $pin" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
      utl::error FLW 87 "pin $pin of a rerouted net has no access point"
    }
    puts $handle [$net getName]
    utl::info FLW 88 "[$net getName] is routed again for $pin"
  }
  close $handle
  puts $status retry
  close $status
  exit
}

foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { odb::dbNet_destroy $net }
}
write_def $routes_file
puts $status routed
close $status
