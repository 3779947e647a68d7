source flow/setup.tcl
source flow/checks.tcl
source flow/eco_markers.tcl
read_stage_database $::env(ECO_START) $route_corners
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set round 1

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 140 "no master $name" }
  return $master
}

proc port_net {bit} {
  global block
  set bterm [$block findBTerm "req_pc\[$bit\]"]
  if {$bterm eq "NULL"} { utl::error FLW 141 "no port req_pc\[$bit\]" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { utl::error FLW 142 "port req_pc\[$bit\] has no net" }
  return $net
}

proc pin_position {bit} {
  global block unit
  set box [[lindex [[$block findBTerm "req_pc\[$bit\]"] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  utl::error FLW 143 "[$inst getName] drives no net"
}

# New cells start at the given point in um, and legalization then takes them
# to the nearest free sites.
set new_cells {}
proc add_cell {master_name name x y} {
  global block unit new_cells
  set inst [odb::dbInst_create $block [find_master $master_name] $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  dict set new_cells $name $inst
  return $inst
}

proc add_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { utl::error FLW 144 "net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# BASELINE MARKERS
# The checker runs over the south band of the centre channel before any edit,
# so that the rerouted nets' check later counts only markers of its own.
set fold_low 9
set fold_width 12
set upper_low 21
set upper_high 45
lassign [pin_position $fold_low] west_x -
lassign [pin_position $upper_high] east_x -
check_box [list [expr {$west_x - 20}] 0 [expr {$east_x + 20}] 40] [report_file eco_baseline.rpt]

set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

# FILL
# Every filler goes, and the same command puts them back once the new cells
# stand. A gap that no new cell entered is filled exactly as before, with the
# same cell under the same name, so only the fillers where new cells go change.
set fill_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $filler_cells $decap_cells]} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# PORT BUFFERS
set buffer_master BUFx2_ASAP7_75t_R
set xor_master XOR2x1_ASAP7_75t_R
set buffered {}
for {set bit $upper_low} {$bit <= $upper_high} {incr bit} {
  set net [port_net $bit]
  if {[llength [signal_loads $net]]} { utl::error FLW 145 "req_pc\[$bit\] already has a load" }
  lassign [pin_position $bit] x y
  set buffer [add_cell $buffer_master fold_input_$bit $x [expr {$y + 1.0}]]
  [$buffer findITerm A] connect $net
  set out [add_net fold_pc_$bit]
  [$buffer findITerm Y] connect $out
  dict set buffered $bit $out
}

# FOLD
# Fold bit i is the XOR of bits 21 + i and 33 + i, and of bit 45 for i = 0.
# It joins req_pc[9 + i] behind that port's own buffer, ahead of the rest of
# the chain of hold and input buffers, so that the new inputs share the hold
# delay that the chain already gives.
for {set index 0} {$index < $fold_width} {incr index} {
  set bit [expr {$fold_low + $index}]
  set upper [list [expr {$upper_low + $index}] [expr {$upper_low + $fold_width + $index}]]
  if {$index == 0} { lappend upper $upper_high }

  set sources {}
  foreach source_bit $upper { lappend sources [dict get $buffered $source_bit] }
  lassign [pin_position [lindex $upper 0]] first_x y
  lassign [pin_position [lindex $upper 1]] second_x -
  set x [expr {($first_x + $second_x) / 2.0}]
  set level 0
  while {[llength $sources] > 1} {
    set gate [add_cell $xor_master fold_xor_${index}_$level $x [expr {$y + 2.0}]]
    [$gate findITerm A] connect [lindex $sources 0]
    [$gate findITerm B] connect [lindex $sources 1]
    set out [add_net fold_upper_${index}_$level]
    [$gate findITerm Y] connect $out
    set sources [lreplace $sources 0 1 $out]
    incr level
  }

  set loads [signal_loads [port_net $bit]]
  if {[llength $loads] != 1} { utl::error FLW 146 "req_pc\[$bit\] has [llength $loads] loads, not its buffer alone" }
  set port_buffer [[lindex $loads 0] getInst]
  if {![string match {BUF*} [[$port_buffer getMaster] getName]] && ![string match {HB*} [[$port_buffer getMaster] getName]]} {
    utl::error FLW 147 "req_pc\[$bit\] drives [[$port_buffer getMaster] getName], not a buffer"
  }
  set chain [output_net $port_buffer]
  lassign [pin_position $bit] x y
  set gate [add_cell $xor_master fold_mix_$index $x [expr {$y + 2.0}]]
  set folded [add_net folded_pc_$bit]
  foreach iterm [signal_loads $chain] {
    $iterm disconnect
    $iterm connect $folded
  }
  [$gate findITerm A] connect $chain
  [$gate findITerm B] connect [lindex $sources 0]
  [$gate findITerm Y] connect $folded
}
utl::info FLW 148 "[dict size $new_cells] cells added for the fold"

# LEGALIZATION
# Every cell of the start is locked, so that only the new cells move.
set status_before {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}
dict for {name inst} $new_cells {
  lassign [$inst getLocation] x y
  utl::info FLW 149 [format "%s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
utl::info FLW 150 "[dict size $touched] nets to route"

filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement

# FILL CHANGES
set fill_after {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $filler_cells $decap_cells]} {
    dict set fill_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set removed {}
dict for {name item} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $item} { lappend removed $name }
}
set added {}
dict for {name item} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $item} { lappend added $name }
}
set handle [open [report_file fold_fill.rpt] w]
puts $handle "# fillers of the start database that are gone or changed, then the fillers that replace them"
foreach name [lsort $removed] { puts $handle "removed $name [dict get $fill_before $name]" }
foreach name [lsort $added] { puts $handle "added $name [dict get $fill_after $name]" }
close $handle
utl::info FLW 151 "fill: [llength $removed] of [dict size $fill_before] fillers removed or changed, [llength $added] placed"

# ESTIMATE
# Only a first look: the measurement after detailed routing decides.
estimate_parasitics -global_routing
for {set bit $fold_low} {$bit < $fold_low + $fold_width} {incr bit} {
  set pin [get_pins "u_request_stage.pc_q\\\[$bit\\\]/D"]
  utl::info FLW 152 [format "pc_q\[%d\]/D after global route: setup %.1f ps, hold %.1f ps" \
    $bit [get_property $pin slack_max] [get_property $pin slack_min]]
}

set handle [open [report_file eco_round$round.nets] w]
puts $handle [join [dict keys $touched] \n]
close $handle
write_db $flow_dir/6_3_eco.odb
