source flow/setup.tcl
source flow/checks.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session. With several corners loaded, the fast model took the
# slow corner's clock-to-output, which hides hold misses at the parent.
load_libraries $corner
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# The views carry the modes as sign-off times them, with scan_en held by case
# analysis, not left free as in the flow.
unset ::flow_scan_free

# The parent drives and loads each port itself. write_timing_model would
# fold the SDC's driving cell into every input arc and count the SDC's output
# load again on top of the parent's, so both are left out here.
rename set_driving_cell handoff_set_driving_cell
rename set_load handoff_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_load {}
rename handoff_set_driving_cell set_driving_cell
rename handoff_set_load set_load
set_propagated_clock [all_clocks]

read_spef $handoff_dir/itp.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name itp_$corner -cell_name itp $handoff_dir/itp_$corner.lib.new
set handle [open $handoff_dir/itp_$corner.lib.new]
set text [read $handle]
close $handle
file delete $handoff_dir/itp_$corner.lib.new

# write_timing_model sets the SDC's derates aside. The parent derates the
# model's delay arcs as it does any cell's, but not its check arcs or its
# clock tree paths, so these take the block's derated figures measured below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} { dict set clock_ports [get_full_name $pin] [get_name $clock] }
  }
}
set figures {}

# CLOCK INSERTION
foreach clock [all_clocks] {
  utl::redirectStringBegin
  report_clock_latency -include_internal_latency -clocks $clock -digits 5
  set report [utl::redirectStringEnd]
  set transition {}
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set transition "$from $to"
    } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} [string trim $line] -> early late]} {
      dict set figures [list min_clock_tree_path [get_name $clock] $transition] $early
      dict set figures [list max_clock_tree_path [get_name $clock] $transition] $late
    }
  }
}

# SETUP AND HOLD
# As write_timing_model defines them: the data delay from the port less the
# capture clock latency plus the setup time, and the latency less the delay
# plus the hold time, worst over every register that the port reaches.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_output_delay]} continue
      set edge [$end target_clk_edge]
      if {$edge eq "NULL" || $edge eq ""} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set role setup
        set margin [expr {($delay - $latency + [$end margin]) * 1e12}]
      } else {
        set role hold
        set margin [expr {($latency - $delay + [$end margin]) * 1e12}]
      }
      set key [list $role $name $rf [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
      if {![dict exists $figures $key] || $margin > [dict get $figures $key]} {
        dict set figures $key $margin
      }
    }
  }
}

# CLOCK TO OUTPUT
# write_timing_model writes the late arrival alone, and its tables add the
# output driver's delay at each load to the arrival at no load, leaving out
# the output net (up to 14 ps short of the block at 92 fF, SS). Both models'
# tables are therefore the block's arrivals at each load of the table, late
# and early. They are taken without derates, since the parent derates the
# model's delay arcs itself.
set loads {}
foreach {match axis} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  foreach load [split $axis ,] { lappend loads [string trim $load] }
}

# The parent adds the model's output pin capacitance, which is the block's
# own port net, to its load. Each port is therefore loaded with the table's
# load less that capacitance, and a table load below it is left out here.
set pin_caps [dict create]
foreach {match name capacitance} [regexp -all -inline \
    {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
  dict set pin_caps $name $capacitance
}
unset_timing_derate
foreach load [lsort -unique $loads] {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $pin_caps $name]} { utl::error FLW 134 "no output pin $name in the model" }
    set_load [expr {max(0.0, $load - [dict get $pin_caps $name])}] $port
  }

  # OpenSTA keeps each net's reduced parasitics when a port's load changes,
  # so the SPEF is read again. The path iterators read stored arrivals, so a
  # full search then brings them up to date.
  read_spef $handoff_dir/itp.spef
  find_timing_paths -path_delay min_max -group_path_count 1
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$load < [dict get $pin_caps $name]} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach extreme {max min} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $extreme]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } [$path tag] -> clock mark]} {
            utl::error FLW 130 "unparsed path tag at $name: [$path tag]"
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          set key [list $extreme $name $rf $clock $edge $load]
          if {![dict exists $figures $key] || ($extreme eq "max" ? $arrival > [dict get $figures $key] : $arrival < [dict get $figures $key])} {
            dict set figures $key $arrival
          }
        }
        $paths finish
      }
    }
  }
}

# LATE AND EARLY MODELS
# Each values line is rewritten from the pin, clock, arc type and table that
# the lines above it name. Any other arc type stops the session, because its
# figure would keep write_timing_model's value without derates.
proc figure {key} {
  global figures
  if {![dict exists $figures $key]} { utl::error FLW 131 "no figure in the block for the arc $key" }
  return [dict get $figures $key]
}

set late {}
set early {}
foreach line [split $text \n] {
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related {}
    set sense positive_unate
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    if {![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$|^(min|max)_clock_tree_path$} $type]} {
      utl::error FLW 132 "arc type $type at $pin is not handled"
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    set table delay
    set axis {}
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table transition
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> axis]} {
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> role edge]} {
      set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
      set value [figure [list $role $pin $rf [dict get $clock_ports $related] $edge]]
      set line [format {%svalues("%.5f");} $indent $value]
      set early_line $line
    } elseif {[string match *_clock_tree_path $type]} {
      set from [expr {$sense eq "negative_unate" ? ($rf eq "rise" ? "fall" : "rise") : $rf}]
      set value [figure [list $type [dict get $clock_ports $pin] "$from $rf"]]
      set line [format {%svalues("%.5f");} $indent $value]
      set early_line $line
    } elseif {$table eq "delay"} {
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set clock [dict get $clock_ports $related]
      # A load below the pin capacitance continues the first two points.
      set table_loads [lmap load [split $axis ,] {string trim $load}]
      foreach extreme {max min} {
        set points {}
        foreach load $table_loads {
          set key [list $extreme $pin $rf $clock $edge $load]
          if {[dict exists $figures $key]} { lappend points $load [dict get $figures $key] }
        }
        if {[llength $points] < 4} { utl::error FLW 133 "fewer than two loads measured for the $type table of $pin" }
        lassign $points first_load first_delay second_load second_delay
        set slope [expr {($second_delay - $first_delay) / ($second_load - $first_load)}]
        set delays($extreme) [lmap load $table_loads {
          format %.5f [expr {$load >= $first_load ? [figure [list $extreme $pin $rf $clock $edge $load]]
            : $first_delay - $slope * ($first_load - $load)}]
        }]
      }
      set line [format {%svalues("%s");} $indent [join $delays(max) ,]]
      set early_line [format {%svalues("%s");} $indent [join $delays(min) ,]]
    }
  }
  lappend late $line
  lappend early $early_line
}

set handle [open $handoff_dir/itp_$corner.lib w]
puts $handle "/* Generated by make handoff from the final database and its SPEF (flow/timing_model.tcl). Do not edit. */"
puts -nonewline $handle [join $late \n]
close $handle

set early [regsub {library \(itp_[A-Z]+\)} [join $early \n] "library (itp_${corner}_min)"]
set handle [open $handoff_dir/itp_${corner}_min.lib w]
puts $handle "/* Generated by make handoff from the final database and its SPEF (flow/timing_model.tcl), for min analysis. Do not edit. */"
puts -nonewline $handle $early
close $handle
