source flow/setup.tcl
source flow/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set pass $::env(MODEL_PASS)
set tables_file $::env(MODEL_TABLES)

# One corner and one mode a session, as for the views of 1.0.
load_libraries $corner
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
unset ::flow_scan_free

# The parent drives and loads each port itself, so the SDC's driving cell
# and output load are left out and each point sets its own.
rename set_driving_cell model_set_driving_cell
rename set_load model_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_constraints $::env(MODEL_SDC)
rename set_driving_cell {}
rename set_load {}
rename model_set_driving_cell set_driving_cell
rename model_set_load set_load
set_propagated_clock [all_clocks]

# One model serves both modes, because a parent that reads a model for
# each mode links its instance to the first one's arcs and drops or borrows
# the others. With scan_en free, every port has the arcs of both modes, each
# with the same figure as in its own mode, and the parent holds scan_en as
# its mode needs.
unset_case_analysis [get_ports scan_en]

set spef $handoff_dir/itp.spef
if {[info exists ::env(MODEL_ESTIMATE)]} {
  set_parasitics
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} { dict set clock_ports [get_full_name $pin] [get_name $clock] }
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} { lappend data_inputs $port }
}
set clock_inputs [get_ports [dict keys $clock_ports]]
set outputs [all_outputs]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ARC LIST
write_timing_model -library_name itp_arcs -cell_name itp $handoff_dir/arcs_${pass}_$corner.lib
set handle [open $handoff_dir/arcs_${pass}_$corner.lib]
set arc_text [read $handle]
close $handle
file delete $handoff_dir/arcs_${pass}_$corner.lib

# CEILINGS
# The largest transition or load at which no pin of the block breaks its
# Liberty limits, by bisection, with every other port near ideal.
proc violations {} {
  sta::find_timing_paths -path_delay max -group_path_count 1
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc set_point {data clock load} {
  global data_inputs clock_inputs outputs spef current_load
  set_input_transition $data $data_inputs
  set_input_transition $clock $clock_inputs
  if {![info exists current_load] || $current_load != $load} {
    set_load $load $outputs
    # OpenSTA keeps each net's reduced parasitics across a load change.
    if {[info exists ::env(MODEL_ESTIMATE)]} { estimate_parasitics -placement } else { read_spef $spef }
    set current_load $load
  }
}

proc bisect {low high step test} {
  if {[{*}$test $high]} { return $high }
  while {$high - $low > $step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[{*}$test $middle]} { set low $middle } else { set high $middle }
  }
  return [expr {floor($low / $step) * $step}]
}

set_point 1 1 0.1
set baseline [violations]
if {$baseline > 0 && ![info exists ::env(MODEL_ESTIMATE)]} {
  utl::error FLW 180 "the block breaks $baseline slew or capacitance limits at near-ideal edges"
}
proc data_passes {value} { set_point $value 1 0.1; expr {[violations] <= $::baseline} }
proc clock_passes {value} { set_point 1 $value 0.1; expr {[violations] <= $::baseline} }
proc load_passes {value} { set_point 1 1 $value; expr {[violations] <= $::baseline} }

# An output port has no Liberty limit of its own, so it takes the kit's
# 320 ps, which every cell pin has.
set_max_transition 320 $outputs
set clock_ceiling [bisect 1 1000 0.5 clock_passes]
if {$pass eq "checks"} {
  set data_ceiling [bisect 1 1000 0.5 data_passes]
  puts [format "ceilings at %s: data %.1f ps, clock %.1f ps" $corner $data_ceiling $clock_ceiling]
} else {
  set load_ceiling [bisect 0.1 1000 0.5 load_passes]
  puts [format "ceilings at %s: clock %.1f ps, load %.1f fF" $corner $clock_ceiling $load_ceiling]
}

# INDEX POINTS
proc axis {points ceiling} {
  set kept [lmap point $points {if {$point < $ceiling} {set point} else continue}]
  lappend kept $ceiling
  if {[llength $kept] < 5} { utl::error FLW 181 "axis $kept has fewer than five points" }
  return $kept
}
set clock_axis [axis {1 5 10 20 40 80 160} $clock_ceiling]
set axes [list clock $clock_axis]
if {$pass eq "checks"} {
  set data_axis [axis {1 5 10 20 40 80 160} $data_ceiling]
  lappend axes data $data_axis
} else {
  set load_axis [axis {0.1 1.44 2.88 5.76 11.52 23.04 46.08 92.16} $load_ceiling]
  lappend axes load $load_axis
}

# INPUT CAPACITANCE
# The port net's wire and every gate pin on it. OpenSTA gives a pin's
# capacitance as a range over rise and fall, so each load pin is looked up
# by cell and pin in the corner's Liberty files.
set pin_loads {}
set wanted {}
foreach port [concat $data_inputs $clock_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} { utl::error FLW 182 "no net of the name of port $name" }
  set scene [sta::cmd_scene]
  set wire [ps 1]
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} continue
    set library_port [$pin liberty_port]
    if {$library_port eq "NULL"} { utl::error FLW 183 "pin [get_full_name $pin] on $name has no Liberty port" }
    set cell [get_name [$library_port cell]]
    lappend loads [list $cell [get_name $library_port]]
    dict set wanted $cell 1
  }
  $pins finish
  dict set pin_loads $name [list [expr {[$net wire_capacitance $scene max] * 1e15}] $loads]
}

set library_caps {}
foreach file [liberty_files $corner] {
  set handle [open |[list zcat -f $file]]
  set cell {}
  set pin {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $wanted $name] ? $name : ""}]
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne "" && [regexp {^\s*(rise|fall)_capacitance\s*:\s*([0-9.eE+-]+)} $line -> rf value]} {
      dict set library_caps [list $cell $pin] $rf $value
    }
  }
  close $handle
}

set input_caps {}
dict for {name entry} $pin_loads {
  lassign $entry wire loads
  foreach rf {rise fall} {
    set total $wire
    foreach load $loads {
      if {![dict exists $library_caps $load $rf]} { utl::error FLW 184 "no ${rf}_capacitance for $load in the $corner Liberty" }
      set total [expr {$total + [dict get $library_caps $load $rf]}]
    }
    dict set input_caps $name $rf $total
  }
}

# MEASUREMENT
# Figures are keyed by arc and by table point: {data clock} for checks,
# {clock load} for clock to output and transition, {clock} for insertion.
set figures {}
proc record {key point value} {
  global figures
  if {[dict exists $figures $key $point]} {
    # A point visited twice must give the same figure, or the figure
    # depends on an axis that its table lacks.
    set before [dict get $figures $key $point]
    if {abs($before - $value) > 0.01} {
      utl::error FLW 185 "$key at $point: [format %.3f $before] and [format %.3f $value] ps on two visits"
    }
    return
  }
  dict set figures $key $point $value
}

# Inputs are searched in groups whose endpoints never meet, so that the
# worst path to each endpoint, once from rising and once from falling
# inputs, is the worst from the one input pin that reaches it. One search
# for each input alone took 0.3 s, two hundred times a point.
proc input_endpoints {port} {
  set endpoints {}
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay]} continue
    dict set endpoints [get_full_name [$end pin]] 1
  }
  return $endpoints
}

proc input_groups {} {
  global data_inputs
  set groups {}
  set reached {}
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $data_inputs] {
    set endpoints [input_endpoints $port]
    set chosen -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set clash 0
      foreach endpoint [dict keys $endpoints] {
        if {[dict exists [lindex $reached $index] $endpoint]} { set clash 1; break }
      }
      if {!$clash} { set chosen $index; break }
    }
    if {$chosen < 0} {
      lappend groups {}
      lappend reached {}
      set chosen [expr {[llength $groups] - 1}]
    }
    lset groups $chosen [concat [lindex $groups $chosen] [list $port]]
    lset reached $chosen [dict merge [lindex $reached $chosen] $endpoints]
  }
  return $groups
}

proc measure_inputs {data_index clock_index} {
  global input_groups

  # Setup and hold, as write_timing_model defines them: the data delay less
  # the capture latency plus the setup time, and the latency less the delay
  # plus the hold time, worst over every register and clock gate that the
  # pin reaches.
  set worst {}
  foreach group $input_groups {
    set names [lmap port $group {get_full_name $port}]
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $group -path_delay min_max -group_path_count 100000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} continue
        set start [[$end path] start_path]
        set name [get_full_name [$start pin]]
        if {$name ni $names} { utl::error FLW 188 "a path from $rf inputs $names starts at $name" }
        set delay [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        # A reset's bound ignores the clock latency, and so does its figure.
        if {[$end is_path_delay]} { set latency 0 }
        if {[$end min_max] eq "max"} {
          set role setup
          set margin [ps [expr {$delay - $latency + [$end margin]}]]
        } else {
          set role hold
          set margin [ps [expr {$latency - $delay + [$end margin]}]]
        }
        set key [list $role $name $rf [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} { dict set worst $key $margin }
      }
    }
  }
  dict for {key margin} $worst { record $key [list $data_index $clock_index] $margin }
}

proc measure_insertion {clock_index} {
  foreach clock [all_clocks] {
    utl::redirectStringBegin
    report_clock_latency -include_internal_latency -clocks $clock -digits 5
    set report [utl::redirectStringEnd]
    set transition {}
    foreach line [split $report \n] {
      set line [string trim $line]
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set transition "$from $to"
      } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> early late]} {
        if {$transition eq ""} { utl::error FLW 187 "latency of [get_name $clock] before its transition" }
        record [list min_clock_tree_path [get_name $clock] $transition] [list $clock_index] $early
        record [list max_clock_tree_path [get_name $clock] $transition] [list $clock_index] $late
      }
    }
  }
}

proc output_figures {} {
  global outputs
  sta::find_timing_paths -path_delay min_max -group_path_count 1
  set figures {}
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach extreme {max min} {
      foreach rf {rise fall} {
        set arrivals {}
        set paths [$vertex path_iterator $rf $extreme]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
            utl::error FLW 186 "unparsed path tag at $name: [$path tag]"
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set arrival [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set key "$clock $edge"
          if {![dict exists $arrivals $key] || ($extreme eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key])} {
            dict set arrivals $key $arrival
          }
        }
        $paths finish
        set slew [ps [$vertex slew $rf $extreme]]
        dict for {key arrival} $arrivals {
          lassign $key clock edge
          dict set figures [list delay_$extreme $name $rf $clock $edge] $arrival
          dict set figures [list transition_$extreme $name $rf $clock $edge] $slew
        }
      }
    }
  }
  return $figures
}

proc measure_outputs {clock_index load_index} {
  dict for {key value} [output_figures] { record $key [list $clock_index $load_index] $value }
}

# Where the port delays or transitions bend between two loads, the middle
# load becomes a point too. At some loads the port transition's slope
# changes within a segment (ring_out and scan_out, 4.6 ps off a straight
# line at a midpoint at FF), so each segment is tried at its middle, at the
# first clock point, until a straight line holds within 1 ps.
proc refine_loads {loads clock} {
  set measured {}
  set rounds 0
  while {1} {
    set refined $loads
    foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
      foreach load [list $low $high] {
        if {![dict exists $measured $load]} {
          set_point 1 $clock $load
          dict set measured $load [output_figures]
        }
      }
      set middle [expr {round(($low + $high) * 50.0) / 100.0}]
      if {$high - $low < 1.0 || [dict exists $measured $middle]} continue
      set_point 1 $clock $middle
      dict set measured $middle [output_figures]
      set worst 0.0
      dict for {key value} [dict get $measured $middle] {
        set line [expr {([dict get $measured $low $key] + [dict get $measured $high $key]) / 2.0}]
        set worst [expr {max($worst, abs($value - $line))}]
      }
      if {$worst > 1.0} {
        lappend refined $middle
        puts [format "load %.2f fF added between %.2f and %.2f fF (%.2f ps off a straight line)" $middle $low $high $worst]
      }
    }
    set refined [lsort -real -unique $refined]
    incr rounds
    if {$refined eq $loads || $rounds == 4} { return $refined }
    set loads $refined
  }
}

# CHECKS AND INSERTION
# With the block's derates, since the parent derates no check arc and no
# clock tree path. The load does not reach them.
if {$pass eq "checks"} {
  set input_groups [input_groups]
  puts "[llength $data_inputs] data inputs in [llength $input_groups] groups"
  for {set clock_index 0} {$clock_index < [llength $clock_axis]} {incr clock_index} {
    for {set data_index 0} {$data_index < [llength $data_axis]} {incr data_index} {
      set_point [lindex $data_axis $data_index] [lindex $clock_axis $clock_index] 0.1
      measure_inputs $data_index $clock_index
    }
    measure_insertion $clock_index
    puts "clock point [expr {$clock_index + 1}] of [llength $clock_axis]: checks measured"
  }
}

# CLOCK TO OUTPUT
# Without derates, since the parent derates the model's delay arcs. The
# data transition does not reach the outputs.
if {$pass eq "outputs"} {
  unset_timing_derate
  set load_axis [refine_loads $load_axis [lindex $clock_axis 0]]
  dict set axes load $load_axis
  for {set load_index 0} {$load_index < [llength $load_axis]} {incr load_index} {
    for {set clock_index 0} {$clock_index < [llength $clock_axis]} {incr clock_index} {
      set_point 1 [lindex $clock_axis $clock_index] [lindex $load_axis $load_index]
      measure_outputs $clock_index $load_index
    }
    puts "load point [expr {$load_index + 1}] of [llength $load_axis]: outputs measured"
  }
}

# TABLES
set handle [open $tables_file.new w]
puts $handle [list corner $corner pass $pass axes $axes \
  clock_ports $clock_ports input_caps $input_caps arcs $arc_text figures $figures]
close $handle
file rename -force $tables_file.new $tables_file
puts "tables of $corner $pass: [dict size $figures] arcs"
