source flow/setup.tcl
source flow/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
load_libraries
read_db $flow_dir/6_final.odb

# ABSTRACT
# Written ahead of extraction, which drops the router's patches in memory.
write_abstract_lef -bloat_occupied_layers $handoff_dir/itp.lef

# write_abstract_lef gives each pin its first shape only, so a supply pin
# would show one of its M9 straps. The supply pins' ports are written again
# with every strap.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set ports {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ports "    PORT" "      LAYER [[$box getTechLayer] getName] ;" \
        [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]] \
        "    END"
    }
  }
  dict set supply_ports [$bterm getName] $ports
}

# OBSTRUCTIONS
# -bloat_occupied_layers blocks every layer up to M9 over the whole outline.
# The parent may run power over the block on M8 and M9, so M1 to M7 are
# blocked whole, M8 only under the block's own straps, and M9 carries the
# supply pins alone.
set die [$block getDieArea]
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" [format "      RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [format "      RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}
if {![llength $straps]} { utl::error FLW 91 "no M8 supply strap in the block" }
lappend obstructions "    LAYER M8 ;" {*}[lsort -unique $straps] "  END"

set handle [open $handoff_dir/itp.lef]
set lines [split [read $handle] \n]
close $handle
set abstract {}
set pin {}
set rewritten {}
set obstruction_count 0
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstruction 1
    incr obstruction_count
    lappend abstract {*}$obstructions
    continue
  }
  if {[info exists in_obstruction]} {
    if {$line eq "  END"} { unset in_obstruction }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_ports $name]} {
    set pin $name
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin {}
  } elseif {$pin ne "" && $line eq "    PORT"} {
    if {$pin ni $rewritten} {
      lappend abstract {*}[dict get $supply_ports $pin]
      lappend rewritten $pin
    }
    set skip 1
  }
  if {[info exists skip]} {
    if {$line eq "    END"} { unset skip }
    continue
  }
  lappend abstract $line
}
if {$obstruction_count != 1} {
  utl::error FLW 92 "$obstruction_count obstruction sections in the abstract, not one"
}
if {[llength $rewritten] != [dict size $supply_ports]} {
  utl::error FLW 90 "supply pins [dict keys $supply_ports] not all found in the abstract"
}
set handle [open $handoff_dir/itp.lef w]
puts -nonewline $handle [join $abstract \n]
close $handle

# NETLIST
write_verilog -remove_cells [concat $filler_cells $decap_cells] $handoff_dir/itp.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/itp.spef
