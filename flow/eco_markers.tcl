# ROUTING MARKERS OF AN ECO ROUND
# The window route sees only the window, with part of it held as special
# wiring. In runs r15 and r16e it reported no marker while sign-off's routing
# check found a corner-spacing marker between a rerouted net and a neighbour
# held that way. The merged block is therefore checked by the router's checker
# over the touched nets' area, on the database as merged (before extraction
# drops the router's patches).
#
# A bare check reports false markers at the edges of its own tiles. On the
# routed block of run r16, which the router had finished with no marker, a
# check of the whole block gave 200, most of them on the checker's tile
# edges, and a box of 6 um round each found every one again.
# The block is therefore checked once before any repair (the baseline), and a
# round counts only the markers that the baseline does not hold. Those are
# checked again in a box centred on each, which on a small routed test block
# cleared five more.

# Reads a marker file of the router's checker into a list of
# {type sources layer x1 y1 x2 y2}, in um. A marker that does not parse stops
# the session, so no marker is ever lost.
proc read_markers {file} {
  if {![file exists $file]} { utl::error FLW 120 "no marker file $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set expected [regexp -all -line {^\s*violation type:} $text]
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    lappend markers [list [string trim $type] [string trim $sources] $layer $x1 $y1 $x2 $y2]
  }
  if {[llength $markers] != $expected} {
    utl::error FLW 121 "$file: [llength $markers] of $expected markers read"
  }
  return $markers
}

proc write_markers {file markers} {
  set handle [open $file w]
  foreach marker $markers {
    lassign $marker type sources layer x1 y1 x2 y2
    puts $handle "violation type: $type"
    puts $handle "\tsrcs: $sources"
    puts $handle "\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
  }
  close $handle
}

# Runs the checker over a box given in um, clipped to the die.
proc check_box {box file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $box x1 y1 x2 y2
  set box [list [expr {max([$die xMin], round($x1 * $unit))}] [expr {max([$die yMin], round($y1 * $unit))}] \
    [expr {min([$die xMax], round($x2 * $unit))}] [expr {min([$die yMax], round($y2 * $unit))}]]
  file delete -force $file
  drt::check_drc -box $box -output_file $file
  return [read_markers $file]
}

# Writes the baseline markers of the whole die. A marker that the router
# itself reported is real and stays out of the baseline.
proc check_baseline {file route_markers} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set found [check_box [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] $file]
  set real [read_markers $route_markers]
  set markers {}
  foreach marker $found {
    lassign $marker - - layer x1 y1 x2 y2
    set routed 0
    foreach other $real {
      lassign $other - - layer2 ax1 ay1 ax2 ay2
      if {$layer eq $layer2 && $ax1 <= $x2 + 0.01 && $ax2 >= $x1 - 0.01 && $ay1 <= $y2 + 0.01 && $ay2 >= $y1 - 0.01} {
        set routed 1
        break
      }
    }
    if {!$routed} { lappend markers $marker }
  }
  write_markers $file $markers
  utl::info FLW 127 "baseline: [llength $found] markers on the whole die, [llength $markers] kept"
  return $markers
}

proc same_marker {first second} {
  lassign $first type - layer x1 y1 x2 y2
  lassign $second type2 - layer2 bx1 by1 bx2 by2
  return [expr {$type eq $type2 && $layer eq $layer2 && abs($x1 - $bx1) < 0.001 && abs($y1 - $by1) < 0.001 &&
    abs($x2 - $bx2) < 0.001 && abs($y2 - $by2) < 0.001}]
}

# Checks the area of the named nets and returns the markers that the baseline
# does not hold and that are found again in a box of their own. The raw
# markers go to RAW, the confirmed ones to FILE.
proc check_eco_markers {names margin confirm_span confirm_limit file raw baseline} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { utl::error FLW 122 "no net $name" }
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach guide [$net getGuides] { lappend boxes [$guide getBox] }
    foreach box $boxes {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} { utl::error FLW 123 "no pin or guide on the rerouted nets" }
  set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] \
    [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}]]
  set found [check_box $area $raw]
  set known [read_markers $baseline]
  set markers {}
  foreach marker $found {
    set new 1
    foreach old $known {
      if {[same_marker $marker $old]} {
        set new 0
        break
      }
    }
    if {$new} { lappend markers $marker }
  }
  utl::info FLW 124 [format "checker over %.1f %.1f %.1f %.1f um: %d markers, %d of them not in the baseline" \
    {*}$area [llength $found] [llength $markers]]
  if {[llength $markers] > $confirm_limit} {
    utl::warn FLW 125 "[llength $markers] markers are more than $confirm_limit: all are counted"
    write_markers $file $markers
    return $markers
  }
  set confirmed {}
  set probe [file rootname $file]_probe.rpt
  foreach marker $markers {
    lassign $marker type sources layer x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2.0}]
    set cy [expr {($y1 + $y2) / 2.0}]
    set found 0
    foreach again [check_box [list [expr {$cx - $confirm_span}] [expr {$cy - $confirm_span}] \
        [expr {$cx + $confirm_span}] [expr {$cy + $confirm_span}]] $probe] {
      lassign $again type2 - layer2 ax1 ay1 ax2 ay2
      if {$type2 eq $type && $layer2 eq $layer && $ax1 <= $x2 + 0.01 && $ax2 >= $x1 - 0.01 &&
          $ay1 <= $y2 + 0.01 && $ay2 >= $y1 - 0.01} {
        set found 1
        break
      }
    }
    if {$found} {
      lappend confirmed $marker
    } else {
      utl::info FLW 126 "marker $type on $layer at $cx $cy ($sources) not found again in a box of its own"
    }
  }
  file delete -force $probe
  write_markers $file $confirmed
  return $confirmed
}
