source flow/setup.tcl
source flow/checks.tcl

set corner $::env(TIMING_MODEL_CORNER)
set side $::env(TIMING_MODEL_SIDE)
set work $::env(TIMING_MODEL_WORK)
set sdc $::env(TIMING_MODEL_SDC)
set block_file $work/block_$corner.tcl
set tolerance_ps 1.0
set tolerance_share 0.01
set path_limit 1000000

proc fail {message} {
  global corner
  puts "FAIL $corner timing_model: $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc keep {figures_name key value extreme} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$extreme eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# As flow/timing_model.tcl reads it: scan_en held by case analysis, and no
# driving cells, since the parent drives every port itself.
proc read_model_constraints {sdc} {
  set ::clock_tree_built 1
  unset -nocomplain ::flow_scan_free
  rename ::set_driving_cell ::block_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_constraints $sdc} message]
  rename ::set_driving_cell {}
  rename ::block_set_driving_cell ::set_driving_cell
  if {$failed} { fail "reading $sdc: $message" }
  set_propagated_clock [all_clocks]
}

# Both sides are measured by this one procedure. An input's setup
# requirement is its data delay to a register less the capture clock latency
# plus the setup time, and its hold requirement the latency less the delay
# plus the hold time, worst over every endpoint, as write_timing_model defines
# them. In the wrapper the delay and latency are zero, so the figure is the
# model's check arc as the timer applies it, on the clock edge it names.
# Outputs give their early and late arrival after the launching edge, and
# clock pins the early and late latency, with the model's clock tree paths.
proc measure {ports} {
  global path_limit
  set figures {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      if {[$pin is_top_level_port]} { lappend clock_ports [get_full_name $pin] }
    }
  }
  sta::worst_slack_cmd max

  # OUTPUTS
  # Read before any search from an input, whose filtered tags would stay on
  # the output vertices.
  foreach {name direction supply} $ports {
    if {$direction ne "OUTPUT" || $supply} continue
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    foreach extreme {max min} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $extreme]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[regexp { input (\S+)( |$)} $tag -> source]} {
            set launch [lindex [[sta::get_port_pin [get_ports $source]] vertices] 0]
            set start {}
            foreach launch_rf {rise fall} {
              set launches [$launch path_iterator $launch_rf $extreme]
              while {[$launches has_next]} { lappend start [[$launches next] arrival] }
              $launches finish
            }
            if {![llength $start]} { fail "no arrival at $source, which reaches $name" }
            set delay [expr {[$path arrival] - [tcl::mathfunc::$extreme {*}$start]}]
            keep figures [list through_$extreme $name $rf $source] [ps $delay] $extreme
          } elseif {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } $tag -> clock mark]} {
            set edge [edge_name $mark]
            set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            keep figures [list output_$extreme $name $rf "$clock $edge"] [ps $delay] $extreme
          } else {
            fail "unparsed path tag at $name: $tag"
          }
        }
        $paths finish
      }
    }
  }

  # INPUTS
  foreach {name direction supply} $ports {
    if {$direction ne "INPUT" || $supply || $name in $clock_ports} continue
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max \
        -group_path_count $path_limit -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} continue
        set clock "[get_name [$edge clock]] [edge_name [$edge transition]]"
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          keep figures [list setup $name $rf $clock] [ps [expr {$delay - $latency + [$end margin]}]] max
        } else {
          keep figures [list hold $name $rf $clock] [ps [expr {$latency - $delay + [$end margin]}]] max
        }
      }
    }
  }

  # CLOCK PINS
  foreach clock [all_clocks] {
    set sources {}
    foreach pin [$clock sources] {
      if {[$pin is_top_level_port]} { lappend sources [get_full_name $pin] }
    }
    if {![llength $sources]} continue
    set name [get_name $clock]
    utl::redirectStringBegin
    report_clock_latency -include_internal_latency -clocks $clock -digits 4
    set report [utl::redirectStringEnd]
    set transition {}
    foreach line [split $report \n] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^-+$} $line] || $line eq "min max" || [regexp {^min +max$} $line]} continue
      if {[regexp {^Clock (\S+)$} $line -> reported]} {
        if {$reported ne $name} { fail "latency report of $name names $reported" }
      } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set transition "$from $to"
      } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> early late]} {
        if {$transition eq ""} { fail "latency of $name before its transition" }
        foreach port $sources {
          keep figures [list insertion_min $port $transition $name] $early min
          keep figures [list insertion_max $port $transition $name] $late max
        }
      } elseif {![regexp {^(-?[0-9.]+ +){0,2}(source latency|network latency \S+|internal clock latency|skew)$} $line]} {
        fail "unparsed line in the latency report of $name: $line"
      }
    }
  }
  return $figures
}

# BLOCK
if {$side eq "block"} {
  load_libraries $corner
  read_db $::env(TIMING_MODEL_DATABASE)
  read_model_constraints $sdc
  utl::teeStringBegin
  read_spef $::env(TIMING_MODEL_SPEF)
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [utl::teeStringEnd]]
  if {[llength $warnings]} { fail "$::env(TIMING_MODEL_SPEF) does not fit the database: [lindex $warnings 0]" }

  set block [ord::get_db_block]
  set ports {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    lappend ports [$bterm getName] [$bterm getIoType] [expr {[$bterm getSigType] in {POWER GROUND}}]
  }
  set figures [measure $ports]
  set handle [open $block_file w]
  puts $handle [list ports $ports figures $figures]
  close $handle
  puts "MEASURED block $corner: [expr {[llength $ports] / 3}] port bits, [dict size $figures] figures"
  exit 0
}

# MODEL
if {$side ne "model"} { fail "unknown side $side" }
if {![file exists $block_file]} { fail "no block figures in $block_file" }
set handle [open $block_file]
set saved [read $handle]
close $handle
set ports [dict get $saved ports]
set block_figures [dict get $saved figures]

set library_file $::env(TIMING_MODEL_LIB)
set min_library_file $::env(TIMING_MODEL_MIN_LIB)
set cell_name {}
foreach file [list $library_file $min_library_file] {
  set handle [open $file]
  set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $handle]]
  close $handle
  if {[llength $cells] != 2} { fail "$file holds [expr {[llength $cells] / 2}] cells, not one" }
  if {$cell_name ne "" && [lindex $cells 1] ne $cell_name} { fail "$file holds [lindex $cells 1], not $cell_name" }
  set cell_name [lindex $cells 1]
}

load_libraries $corner

# The wrapper's instance needs a master in the database, and OpenROAD links
# it to the Liberty cell only if the master exists before the Liberty is read.
set db [ord::get_db]
set master [odb::dbMaster_create [odb::dbLib_create $db timing_model [$db getTech]] $cell_name]
$master setType BLOCK
$master setWidth 1000
$master setHeight 1000
foreach {name direction supply} $ports {
  odb::dbMTerm_create $master $name $direction SIGNAL
}
$master setFrozen

set libraries {}
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} { lappend libraries [[$iterator next] name] }
$iterator finish
# As the parent reads them: the late model for max analysis and the early
# one for min analysis.
read_liberty -max $library_file
read_liberty -min $min_library_file
set model_cells {}
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
  set library [$iterator next]
  if {[$library name] ni $libraries} { lappend model_cells [$library find_liberty_cell $cell_name] }
}
$iterator finish
if {[llength $model_cells] != 2 || "NULL" in $model_cells || "" in $model_cells} {
  fail "no cell $cell_name read from each of $library_file and $min_library_file"
}
set model_cell [lindex $model_cells 0]

# PORTS
set model_bits {}
set iterator [$model_cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} { dict set model_bits [[$members next] name] [sta::liberty_port_direction $port] }
    $members finish
  } else {
    dict set model_bits [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
set port_problems {}
set declarations {}
set buses {}
set block_names {}
foreach {name direction supply} $ports {
  dict set block_names $name 1
  if {![dict exists $model_bits $name]} {
    lappend port_problems "$name is missing in the model"
  } elseif {!$supply && [string toupper [dict get $model_bits $name]] ne $direction} {
    lappend port_problems "$name is [dict get $model_bits $name] in the model and [string tolower $direction] in the block"
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set declarations $base [string tolower $direction]
  } else {
    dict set declarations $name [string tolower $direction]
  }
}
foreach name [dict keys $model_bits] {
  if {![dict exists $block_names $name]} { lappend port_problems "$name is in the model only" }
}

# WRAPPER
set wrapper $work/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module timing_model_wrapper ([join [dict keys $declarations] {, }]);"
dict for {name direction} $declarations {
  if {[dict exists $buses $name]} {
    set indices [lsort -integer [dict get $buses $name]]
    puts $handle "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
  } else {
    puts $handle "  $direction $name;"
  }
}
set connections [lmap name [dict keys $declarations] {format ".%s(%s)" $name $name}]
puts $handle "  $cell_name u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design timing_model_wrapper
foreach {name direction supply} $ports {
  set pin [get_pins -quiet u_model/$name]
  if {$pin eq "" || [$pin net] eq "NULL" || [get_full_name [$pin net]] ne $name} {
    lappend port_problems "$name does not reach the model pin of the same name"
  }
}

# The wrapper has no pins inside the block, so an exception between such
# pins is left out rather than widened to every path. Its effect is already
# in the model, which write_timing_model made with every exception in place.
foreach command {get_pins get_cells get_nets} {
  rename ::$command ::block_$command
  proc ::$command {args} "tailcall ::block_$command -quiet {*}\$args"
}
set inside_exceptions 0
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::block_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $args $i]] && ![llength [lindex $args $i+1]]} {
        incr ::inside_exceptions
        return
      }
    }
    tailcall ::block_COMMAND {*}$args
  }]
}
proc ::current_design {args} {}
read_model_constraints $sdc
set model_figures [measure $ports]

# COMPARISON
if {[llength $port_problems]} {
  puts "FAIL $corner ports: [llength $port_problems] problems"
  foreach problem $port_problems { puts "  $problem" }
} else {
  set untimed {}
  foreach {name direction supply} $ports {
    if {$supply} continue
    set timed 0
    foreach key [concat [dict keys $block_figures] [dict keys $model_figures]] {
      if {[lindex $key 1] eq $name || ([string match through_* [lindex $key 0]] && [lindex $key 3] eq $name)} {
        set timed 1
        break
      }
    }
    if {!$timed} { lappend untimed $name }
  }
  puts "PASS $corner ports: [expr {[llength $ports] / 3}] port bits on both sides,\
    [llength $untimed] untimed on both sides[expr {[llength $untimed] ? " ([join $untimed {, }])" : ""}]"
}
if {$inside_exceptions} {
  puts "$corner: $inside_exceptions exceptions on pins inside the block left out of the wrapper"
}

set failed [llength $port_problems]
foreach figure {setup hold output_max output_min through_max through_min insertion_max insertion_min} {
  set keys {}
  foreach key [concat [dict keys $block_figures] [dict keys $model_figures]] {
    if {[lindex $key 0] eq $figure && $key ni $keys} { lappend keys $key }
  }
  if {![llength $keys]} {
    if {![string match through_* $figure]} {
      puts "FAIL $corner $figure: no arc measured on either side"
      set failed 1
    }
    continue
  }
  set problems {}
  set one_sided 0
  set worst 0.0
  set worst_key {}
  foreach key [lsort $keys] {
    set label [join [lrange $key 1 end]]
    if {![dict exists $model_figures $key]} {
      lappend problems [format "%s: %.1f ps in the block, no arc in the model" $label [dict get $block_figures $key]]
      incr one_sided
      continue
    }
    if {![dict exists $block_figures $key]} {
      lappend problems [format "%s: %.1f ps in the model, no path in the block" $label [dict get $model_figures $key]]
      incr one_sided
      continue
    }
    set block_value [dict get $block_figures $key]
    set model_value [dict get $model_figures $key]
    set difference [expr {abs($model_value - $block_value)}]
    if {$difference > $worst || $worst_key eq ""} {
      set worst $difference
      set worst_key $key
    }
    if {$difference > max($tolerance_ps, $tolerance_share * abs($block_value))} {
      lappend problems [format "%s: block %.1f ps, model %.1f ps" $label $block_value $model_value]
    }
  }
  set largest ""
  if {$worst_key ne ""} {
    set largest [format ", largest difference %.2f ps (%s)" $worst [join [lrange $worst_key 1 end]]]
  }
  if {[llength $problems]} {
    set failed 1
    set differing [expr {[llength $problems] - $one_sided}]
    puts "FAIL $corner $figure: of [llength $keys] arcs, $differing differ by more than 1 ps or 1%\
      and $one_sided are on one side only$largest"
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
  } else {
    puts "PASS $corner $figure: [llength $keys] arcs agree$largest"
  }
}
puts "MEASURED model $corner"
exit $failed
