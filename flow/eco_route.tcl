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

# DEF ROUTES
# Reads the regular routes of a DEF into a dict from net name to the text of
# its routing.
proc read_routes {file} {
  global block
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $text -> nets_text]} {
    utl::error FLW 128 "no NETS section in $file"
  }
  set routes {}
  foreach statement [split $nets_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    set net [find_net $block $name]
    if {[regexp {\+ (?:ROUTED|FIXED) (.*)$} $statement -> routing]} {
      dict set routes [$net getName] $routing
    } else {
      dict set routes [$net getName] ""
    }
  }
  return $routes
}

# Encodes a DEF route as the net's wire, point by point, with its vias and
# patches, under the given wire type.
proc encode_route {net routing type file} {
  global block tech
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
        $encoder newPath $layer $type $layer_rule
      } else {
        $encoder newPath $layer $type
      }
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
    } else {
      utl::error FLW 93 "[$net getName]: cannot read '$token' in $file"
    }
  }
  $encoder end
}

# MERGE
# The routes of the window replace the wires of the touched nets.
if {$step eq "merge"} {
  set merged 0
  dict for {name routing} [read_routes $routes_file] {
    set net [find_net $block $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$routing eq ""} continue
    encode_route $net $routing ROUTED $routes_file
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
set tile [expr {round(2.0 * $unit)}]

proc tiles_of {names margin_um} {
  global block unit tile
  set margin [expr {round($margin_um * $unit)}]
  set tiles {}
  foreach name $names {
    set net [find_net $block $name]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach guide [$net getGuides] { lappend boxes [$guide getBox] }
    foreach box $boxes {
      for {set i [expr {([$box xMin] - $margin) / $tile}]} {$i <= ([$box xMax] + $margin) / $tile} {incr i} {
        for {set j [expr {([$box yMin] - $margin) / $tile}]} {$j <= ([$box yMax] + $margin) / $tile} {incr j} {
          dict set tiles $i,$j 1
        }
      }
    }
  }
  return $tiles
}

proc in_tiles {tiles box} {
  global tile
  for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
    for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
      if {[dict exists $tiles $i,$j]} { return 1 }
    }
  }
  return 0
}

proc near_tiles {net tiles} {
  foreach iterm [$net getITerms] {
    if {[in_tiles $tiles [$iterm getBBox]]} { return 1 }
  }
  foreach guide [$net getGuides] {
    if {[in_tiles $tiles [$guide getBox]]} { return 1 }
  }
  return 0
}

set window [tiles_of $names $eco_window_margin]
set near [tiles_of $names $eco_fixed_margin]

# HELD NEIGHBOURS
# Nets with a pin or a wire in the window stay, held so that the router never
# moves them. Those near the touched nets keep their pins in the window and
# their wires, written again as FIXED: the router then routes only the touched
# nets and checks against these as against any route. Held as special wiring,
# a neighbour hid corner-spacing markers from the router (run r16e: each
# window route ended clean and the merged block had one against a held net).
# Nets further off become special nets without pins, which costs the router
# far less over the whole die. Both are rebuilt from a DEF of the window,
# which also carries the router's patches that a wire's path shapes leave out.
proc route_patches {routing} {
  global tech
  set tokens [regexp -all -inline {\S+} [string map {"(" " ( " ")" " ) "} $routing]]
  set count [llength $tokens]
  set patches {}
  set layer ""
  set after_via 0
  set x 0
  set y 0
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq "("} {
      set end [lsearch -start $i $tokens ")"]
      lassign [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]] point_x point_y
      if {$point_x ne "*"} { set x $point_x }
      if {$point_y ne "*"} { set y $point_y }
      set after_via 0
      set i $end
    } elseif {$token eq "RECT"} {
      if {$after_via || $layer eq ""} { utl::error FLW 129 "a patch without a layer of its own in: $routing" }
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
      lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      incr i 6
    } elseif {[set found [$tech findLayer $token]] ne "NULL" && [$found getType] eq "ROUTING"} {
      set layer $found
      set after_via 0
    } elseif {[$tech findVia $token] ne "NULL" || [[ord::get_db_block] findVia $token] ne "NULL"} {
      set after_via 1
    }
  }
  return $patches
}

proc hold_special {net patches} {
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
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  }
  odb::dbWire_destroy $wire
  foreach iterm [$net getITerms] { $iterm disconnect }
  $net clearGuides
  $net setSpecial
}

set kept_insts {}
foreach inst [$block getInsts] {
  if {[in_tiles $window [$inst getBBox]]} { dict set kept_insts [$inst getName] 1 }
}
set touched {}
foreach name $names { dict set touched [[find_net $block $name] getName] 1 }
set removed_nets 0
set held_near {}
set held_far {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    continue
  }
  if {[near_tiles $net $near]} {
    dict set held_near $name 1
  } elseif {[near_tiles $net $window]} {
    dict set held_far $name 1
  } else {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

set held_file [report_file eco_round${round}_held.def]
write_def $held_file
set routes [read_routes $held_file]
set held_patches 0
foreach name [dict keys $held_far] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    continue
  }
  set patches [route_patches [dict get $routes $name]]
  incr held_patches [llength $patches]
  hold_special $net $patches
}
foreach name [dict keys $held_near] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set removed_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $kept_insts [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed_insts
  }
}
foreach name [dict keys $held_near] {
  set net [$block findNet $name]
  $net clearGuides
  if {[dict get $routes $name] eq ""} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    $net setSpecial
    continue
  }
  encode_route $net [dict get $routes $name] FIXED $held_file
}
utl::info FLW 95 "window of round $round: [dict size $window] tiles of 2 um, [dict size $kept_insts] cells kept, [dict size $held_near] nets held as fixed routes and [dict size $held_far] as special wiring with $held_patches patches, $removed_insts cells and $removed_nets nets left out"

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
    # The router prints the name as the database holds it, with the brackets
    # of flattened hierarchy escaped.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [file dirname $pin]]] }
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
