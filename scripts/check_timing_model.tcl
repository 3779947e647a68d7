source flow/setup.tcl
source flow/checks.tcl

set side $::env(TIMING_MODEL_SIDE)
set corner $::env(TIMING_MODEL_CORNER)
set pass $::env(TIMING_MODEL_PASS)
set tables [expr {$::env(TIMING_MODEL_AXES) ne "none"}]
set path_limit 1000000

proc fail {message} {
  global corner pass
  puts "FAIL $corner $pass timing_model: $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc read_file {file} {
  if {[catch {open $file} handle]} { fail "cannot read $file" }
  set text [read $handle]
  close $handle
  return $text
}

proc keep {figures_name key value extreme} {
  upvar 1 $figures_name figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$extreme eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# AXES AND POINTS
proc template_axes {file} {
  set text [read_file $file]
  set axes {}
  foreach {template variables} {
    constraint_template {constrained_pin_transition related_pin_transition}
    delay_template {input_net_transition total_output_net_capacitance}
    insertion_template {input_net_transition}
  } {
    if {![regexp "lu_table_template\\s*\\(\\s*\"?$template\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $text -> body]} {
      fail "$file has no lu_table_template $template"
    }
    set i 0
    foreach variable $variables {
      incr i
      if {![regexp "variable_$i\\s*:\\s*(\\w+)\\s*;" $body -> found] || $found ne $variable} {
        fail "variable_$i of $template in $file is not $variable"
      }
      if {![regexp "index_$i\\s*\\(\\s*\"(\[^\"\]*)\"\\s*\\)" $body -> index]} {
        fail "$template in $file has no index_$i"
      }
      set values [lmap value [split $index ,] {string trim $value}]
      set previous -1e30
      foreach value $values {
        if {![string is double -strict $value] || $value <= $previous} {
          fail "index_$i of $template in $file is not an increasing list of numbers: $index"
        }
        set previous $value
      }
      if {[llength $values] < 2} { fail "index_$i of $template in $file has fewer than two points" }
      dict set axes $template $i $values
    }
  }
  set clock [dict get $axes constraint_template 2]
  foreach {template i} {delay_template 1 insertion_template 1} {
    set other [dict get $axes $template $i]
    if {[llength $other] != [llength $clock] || [lsearch -exact [lmap a $clock b $other {expr {$a == $b}}] 0] >= 0} {
      fail "the clock transition axis of $template differs from that of constraint_template in $file"
    }
  }
  return [dict create data [dict get $axes constraint_template 1] clock $clock \
    load [dict get $axes delay_template 2]]
}

proc midpoints {axis} {
  return [lmap a [lrange $axis 0 end-1] b [lrange $axis 1 end] {expr {($a + $b) / 2.0}}]
}

# Point (i, j) takes data transition i and load i, each held at its last
# value when its axis is shorter, with clock transition j. Every pair of each
# table is visited, and the loads form the outer loop.
proc walk {set data loads clocks} {
  set points {}
  set count [expr {max([llength $data], [llength $loads])}]
  for {set i 0} {$i < $count} {incr i} {
    set d [lindex $data [expr {min($i, [llength $data] - 1)}]]
    set l [lindex $loads [expr {min($i, [llength $loads] - 1)}]]
    foreach c $clocks { lappend points [list $set $d $c $l] }
  }
  return $points
}

proc check_points {} {
  global pass tables
  if {!$tables} { return {{ideal {} {} {}}} }
  set axes [template_axes $::env(TIMING_MODEL_POINTS_LIB)]
  set data [dict get $axes data]
  set clocks [dict get $axes clock]
  set loads [dict get $axes load]
  return [concat [walk grid $data $loads $clocks] \
    [walk midpoint [midpoints $data] [midpoints $loads] [midpoints $clocks]]]
}

# CONSTRAINTS
# As sign-off reads each mode, with scan_en held by case analysis, or free in
# the pass that compares every arc of the model. No driving cells, since the
# parent drives every port itself. With tables the load is set at each
# point, and the old scalar models keep the SDC's output load.
proc read_model_constraints {sdc} {
  global tables pass
  set ::clock_tree_built 1
  unset -nocomplain ::flow_scan_free
  set dropped {set_driving_cell}
  if {$tables} { lappend dropped set_load }
  foreach command $dropped {
    rename ::$command ::block_$command
    proc ::$command {args} {}
  }
  set failed [catch {read_constraints $sdc} message]
  foreach command $dropped {
    rename ::$command {}
    rename ::block_$command ::$command
  }
  if {$failed} { fail "reading $sdc: $message" }
  set_cmd_units -time ps -capacitance fF
  set_propagated_clock [all_clocks]
  if {$pass eq "free"} { unset_case_analysis [get_ports scan_en] }
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      if {[$pin is_top_level_port]} { lappend names [get_full_name $pin] }
    }
  }
  return [lsort -unique $names]
}

proc apply_point {point} {
  global applied_load
  lassign $point set d c l
  if {$d eq ""} return
  set_input_transition $d [all_inputs -no_clocks]
  set_input_transition $c [get_ports [clock_ports]]
  if {$l ne $applied_load} {
    set_load $l [all_outputs]
    read_parasitics
    set applied_load $l
  }
}

# MEASUREMENT
# Both sides are measured by this one procedure. An input's setup
# requirement is its data delay to a register less the capture clock latency
# plus the setup time, and its hold requirement the latency less the delay
# plus the hold time, worst over every endpoint, as write_timing_model defines
# them. In the wrapper the delay and latency are zero, so the figure is the
# model's check arc as the timer applies it, on the clock edge it names.
# Outputs give their early and late arrival after the launching edge and
# their early and late transition, and clock pins the early and late latency,
# with the model's clock tree paths.
proc measure {index ports groups} {
  global path_limit pass tables
  set figures {}
  set clock_ports [clock_ports]
  set ::section_start [clock milliseconds]

  # Every point starts from a full update, so that no filtered arrival of the
  # last point's input searches is left behind.
  sta::arrivals_invalid
  sta::worst_slack_cmd max
  lap update

  # OUTPUTS
  # Read before any search from an input, whose filtered tags would stay on
  # the output vertices.
  foreach {name direction supply} $ports {
    if {$direction ne "OUTPUT" || $supply} continue
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    foreach extreme {max min} {
      foreach rf {rise fall} {
        set launched 0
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
            keep figures [list $index through_$extreme $name $rf $source] [ps $delay] $extreme
          } elseif {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src } $tag -> clock mark]} {
            set edge [edge_name $mark]
            set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            keep figures [list $index output_$extreme $name $rf "$clock $edge"] [ps $delay] $extreme
            set launched 1
          } else {
            fail "unparsed path tag at $name: $tag"
          }
        }
        $paths finish
        if {$launched && $tables} {
          dict set figures [list $index transition_$extreme $name $rf] [ps [$vertex slew $rf $extreme]]
        }
      }
    }
  }

  lap outputs

  # INPUTS
  foreach group $groups {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from [get_ports $group] -path_delay min_max \
        -group_path_count $path_limit -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end is_output_delay]} continue
        set edge [$end target_clk_edge]
        if {$edge eq "NULL" || $edge eq ""} continue
        set start [[$end path] start_path]
        set name [get_full_name [$start pin]]
        if {$name ni $group} { fail "a path from $group starts at $name" }
        dict set ::reach $name [get_full_name [$end pin]] 1
        set clock "[get_name [$edge clock]] [edge_name [$edge transition]]"
        set delay [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {$tables && [$end is_path_delay]} {
          # A reset's bound ignores the clock latency, so the resets are
          # compared by the slack of the bound, as the parent times them.
          keep figures [list $index reset $name $rf $clock] [ps [$end slack]] min
        } elseif {[$end min_max] eq "max"} {
          keep figures [list $index setup $name $rf $clock] [ps [expr {$delay - $latency + [$end margin]}]] max
        } else {
          keep figures [list $index hold $name $rf $clock] [ps [expr {$latency - $delay + [$end margin]}]] max
        }
      }
    }
  }

  lap inputs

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
      if {$line eq "" || [regexp {^-+$} $line] || [regexp {^min +max$} $line]} continue
      if {[regexp {^Clock (\S+)$} $line -> reported]} {
        if {$reported ne $name} { fail "latency report of $name names $reported" }
      } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        set transition "$from $to"
      } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> early late]} {
        if {$transition eq ""} { fail "latency of $name before its transition" }
        foreach port $sources {
          keep figures [list $index insertion_min $port $transition $name] $early min
          keep figures [list $index insertion_max $port $transition $name] $late max
        }
      } elseif {![regexp {^(-?[0-9.]+ +){0,2}(source latency|network latency \S+|internal clock latency|skew)$} $line]} {
        fail "unparsed line in the latency report of $name: $line"
      }
    }
  }
  lap clocks
  return $figures
}

proc lap {section} {
  set now [clock milliseconds]
  lappend ::sections $section [expr {($now - $::section_start) / 1000.0}]
  set ::section_start $now
}

proc data_inputs {ports} {
  global pass
  set clock_ports [clock_ports]
  set inputs {}
  foreach {name direction supply} $ports {
    if {$direction ne "INPUT" || $supply || $name in $clock_ports} continue
    lappend inputs $name
  }
  return $inputs
}

# Each search from an input costs about as much as a search from many, so
# inputs that reach no endpoint in common are searched together, one per
# group. The groups come from a search from each input alone at the first
# point, which the grouped search must then repeat exactly.
proc input_groups {inputs} {
  set sizes {}
  foreach name $inputs {
    if {![dict exists $::reach $name]} { dict set ::reach $name {} }
    lappend sizes [list $name [dict size [dict get $::reach $name]]]
  }
  set members {}
  set used {}
  foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    set name [lindex $entry 0]
    set ends [dict keys [dict get $::reach $name]]
    set g 0
    foreach taken $used {
      set free 1
      foreach end $ends {
        if {[dict exists $taken $end]} {
          set free 0
          break
        }
      }
      if {$free} break
      incr g
    }
    if {$g == [llength $members]} {
      lappend members {}
      lappend used {}
    }
    lset members $g [concat [lindex $members $g] [list $name]]
    set taken [lindex $used $g]
    foreach end $ends { dict set taken $end 1 }
    lset used $g $taken
  }
  return $members
}

proc same_figures {first second} {
  if {[dict size $first] != [dict size $second]} { return 0 }
  dict for {key value} $first {
    if {![dict exists $second $key] || abs($value - [dict get $second $key]) > 1e-6} { return 0 }
  }
  return 1
}

proc measure_points {ports} {
  global points
  set figures {}
  set times {}
  set ::reach {}
  set groups {}
  set seen {}
  set input_figures {}
  set repeat_checked 0
  foreach point $points {
    set start [clock milliseconds]
    set ::section_start $start
    set ::sections {}
    apply_point $point
    lap point
    set index [llength $times]
    if {$index == 0} {
      set inputs [data_inputs $ports]
      set alone [measure 0 $ports [lmap name $inputs {list $name}]]
      if {[llength $points] == 1} {
        set figures $alone
        set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
        lappend times $seconds
        break
      }
      set groups [input_groups $inputs]
      set grouped [measure 0 $ports $groups]
      if {![same_figures $alone $grouped]} {
        fail "the search from [llength $groups] groups of inputs differs from the search from each input alone"
      }
      puts "INPUTS [llength $inputs] searched in [llength $groups] groups"
      set figures $grouped
      dict set input_figures 0 [dict filter $grouped script {key value} {expr {[lindex $key 1] in {setup hold reset}}}]
    } elseif {[dict exists $seen [lrange $point 0 2]]} {
      # The input figures follow the data and clock transitions alone, so a
      # point that repeats both with another load takes them from the point
      # before. The first such point is searched as well, and must agree.
      set earlier [dict get $seen [lrange $point 0 2]]
      set copied {}
      dict for {key value} [dict get $input_figures $earlier] { dict set copied [lreplace $key 0 0 $index] $value }
      if {!$repeat_checked} {
        set part [measure $index $ports $groups]
        set searched [dict filter $part script {key value} {expr {[lindex $key 1] in {setup hold reset}}}]
        if {![same_figures $searched $copied]} { fail "input figures at $point differ from those at the same transitions with another load" }
        set repeat_checked 1
      } else {
        set part [dict merge [measure $index $ports {}] $copied]
      }
      set figures [dict merge $figures $part]
    } else {
      set part [measure $index $ports $groups]
      dict set input_figures $index [dict filter $part script {key value} {expr {[lindex $key 1] in {setup hold reset}}}]
      set figures [dict merge $figures $part]
    }
    if {![dict exists $seen [lrange $point 0 2]]} { dict set seen [lrange $point 0 2] $index }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    lappend times $seconds
    puts [format "POINT %d %s: %.2f s (%s)" $index $point $seconds $::sections]
  }
  return [list $figures $times]
}

proc save {ports figures times} {
  global points
  set handle [open $::env(TIMING_MODEL_FIGURES) w]
  puts $handle [list ports $ports points $points figures $figures]
  close $handle
  set total [tcl::mathop::+ 0 {*}$times]
  puts [format "MEASURED %s %s: %d port bits, %d points, %d figures, first point %.1f s, mean %.1f s, points %.0f s" \
    $::env(TIMING_MODEL_LABEL) $::env(TIMING_MODEL_PASS) [expr {[llength $ports] / 3}] [llength $points] \
    [dict size $figures] [lindex $times 0] [expr {$total / max(1, [llength $times])}] $total]
}

# LIBERTY PORTS
# The wrapper's master is made before its Liberty is read, so the pins are
# taken from the file. A bus member inherits the bus's direction.
proc liberty_ports {file} {
  set text [read_file $file]
  regsub -all {/\*.*?\*/} $text {} text
  set stack {}
  set ports {}
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
      set direction {}
      if {[llength $stack] && [lindex $stack end 0] eq "bus"} { set direction [lindex $stack end 2] }
      lappend stack [list $group $name $direction]
      if {$group eq "cell"} { lappend cells $name }
      if {$group eq "pin" && [llength $stack] >= 2} { dict set ports $name $direction }
      set line [regsub {^[^\{]*\{} $line {}]
    } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction] && [llength $stack]} {
      lassign [lindex $stack end] group name
      if {$group eq "pin"} { dict set ports $name $direction }
      if {$group eq "bus"} { lset stack end 2 $direction }
    }
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 0} { set stack [lrange $stack 0 end$depth] }
  }
  if {[llength $cells] != 1} { fail "$file holds [llength $cells] cells, not one" }
  set list {}
  dict for {name direction} $ports {
    if {$direction ni {input output inout}} { fail "pin $name in $file has no direction" }
    lappend list $name [string toupper $direction] 0
  }
  return [list [lindex $cells 0] $list]
}

# BLOCK
set points [check_points]
set applied_load {}

if {$side eq "database"} {
  set spef $::env(TIMING_MODEL_SPEF)
  proc read_parasitics {} {
    global spef
    if {$spef eq "none"} {
      estimate_parasitics -placement
      return
    }
    utl::teeStringBegin
    read_spef $spef
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [utl::teeStringEnd]]
    if {[llength $warnings]} { fail "$spef does not fit the database: [lindex $warnings 0]" }
  }

  load_libraries $corner
  read_db $::env(TIMING_MODEL_DATABASE)
  if {$spef eq "none"} { set_parasitics }
  read_model_constraints $::env(TIMING_MODEL_SDC)
  read_parasitics

  set block [ord::get_db_block]
  set ports {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    lappend ports [$bterm getName] [$bterm getIoType] [expr {[$bterm getSigType] in {POWER GROUND}}]
  }
  lassign [measure_points $ports] figures times
  save $ports $figures $times
  exit 0
}

# MODEL
if {$side eq "model"} {
  proc read_parasitics {} {}
  set library_file $::env(TIMING_MODEL_LIB)
  set min_library_file $::env(TIMING_MODEL_MIN_LIB)
  lassign [liberty_ports $library_file] cell_name ports
  lassign [liberty_ports $min_library_file] min_cell_name min_ports
  if {$min_cell_name ne $cell_name} { fail "$min_library_file holds $min_cell_name, not $cell_name" }
  if {$min_ports ne $ports} { fail "$library_file and $min_library_file differ in their pins" }
  if {$::env(TIMING_MODEL_AXES) ne "none"} {
    foreach file [list $library_file $min_library_file] {
      if {[template_axes $file] ne [template_axes $::env(TIMING_MODEL_POINTS_LIB)]} {
        fail "the template axes of $file differ from those of $::env(TIMING_MODEL_POINTS_LIB)"
      }
    }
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
  utl::teeStringBegin
  read_liberty -max $library_file
  read_liberty -min $min_library_file
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [utl::teeStringEnd]]
  if {[llength $warnings]} { fail "the models do not read cleanly: [lindex $warnings 0]" }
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

  # WRAPPER
  set declarations {}
  set buses {}
  foreach {name direction supply} $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set declarations $base [string tolower $direction]
    } else {
      dict set declarations $name [string tolower $direction]
    }
  }
  set wrapper [file rootname $::env(TIMING_MODEL_FIGURES)].v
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
      fail "$name does not reach the model pin of the same name"
    }
  }

  # The wrapper has no pins inside the block, so an exception between such
  # pins is left out rather than widened to every path. Its effect is already
  # in the model, which was made with every exception in place.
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
  read_model_constraints $::env(TIMING_MODEL_SDC)
  if {$inside_exceptions} {
    puts "$corner $pass: $inside_exceptions exceptions on pins inside the block left out of the wrapper"
  }

  lassign [measure_points $ports] figures times
  save $ports $figures $times
  exit 0
}

# COMPARISON
if {$side ne "compare"} { fail "unknown side $side" }
set block_saved [read_file $::env(TIMING_MODEL_BLOCK_FIGURES)]
set model_saved [read_file $::env(TIMING_MODEL_MODEL_FIGURES)]
set ports [dict get $block_saved ports]
set block_figures [dict get $block_saved figures]
set model_figures [dict get $model_saved figures]
if {[dict get $block_saved points] ne $points || [dict get $model_saved points] ne $points} {
  fail "the two sides were measured at other points than the model's axes give"
}

# PORTS
set model_bits {}
foreach {name direction supply} [dict get $model_saved ports] { dict set model_bits $name $direction }
set port_problems {}
set block_names {}
foreach {name direction supply} $ports {
  dict set block_names $name 1
  if {![dict exists $model_bits $name]} {
    lappend port_problems "$name is missing in the model"
  } elseif {!$supply && [dict get $model_bits $name] ne $direction} {
    lappend port_problems "$name is [string tolower [dict get $model_bits $name]] in the model and [string tolower $direction] in the block"
  }
}
foreach name [dict keys $model_bits] {
  if {![dict exists $block_names $name]} { lappend port_problems "$name is in the model only" }
}
set arcs {}
foreach key [concat [dict keys $block_figures] [dict keys $model_figures]] {
  dict set arcs [lrange $key 1 end] 1
}
if {[llength $port_problems]} {
  puts "FAIL $corner $pass ports: [llength $port_problems] problems"
  foreach problem $port_problems { puts "  $problem" }
} else {
  set timed {}
  foreach arc [dict keys $arcs] {
    dict set timed [lindex $arc 1] 1
    if {[string match through_* [lindex $arc 0]]} { dict set timed [lindex $arc 3] 1 }
  }
  set untimed {}
  foreach {name direction supply} $ports {
    if {!$supply && ![dict exists $timed $name]} { lappend untimed $name }
  }
  puts "PASS $corner $pass ports: [expr {[llength $ports] / 3}] port bits on both sides,\
    [llength $untimed] untimed on both sides[expr {[llength $untimed] ? " ([join $untimed {, }])" : ""}]"
}

# STEP TABLE
# The step table of the corner (scripts/port_steps.tcl) gives, for each
# output, the bracket of loads in which the block's own figures step, and
# the height of each figure's step. A bracket holds no load of the axis, so
# it lies in one load segment, and a midpoint in that segment gets the bar
# of 2 ps plus half the step of the same figure. The table must name this
# corner and this load axis and list every output of the block once; any
# other line stops the check.
proc read_steps {file loads outputs} {
  global corner
  if {$file eq ""} { fail "no step table was given" }
  if {![file exists $file]} { fail "the step table $file does not exist" }
  set steps {}
  set heads {}
  set count 0
  set ended 0
  set number 0
  foreach line [split [read_file $file] \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {$ended} { fail "$file line $number follows END: $line" }
    set words [regexp -all -inline {\S+} $line]
    set head [lindex $words 0]
    if {$head in {CORNER LOADS CEILING} && [dict exists $heads $head]} { fail "$file line $number repeats $head" }
    switch -- $head {
      CORNER {
        if {[llength $words] != 2} { fail "$file line $number is not understood: $line" }
        if {[lindex $words 1] ne $corner} { fail "$file is the step table of [lindex $words 1], not of $corner" }
      }
      LOADS {
        set axis [lrange $words 1 end]
        if {[llength $axis] != [llength $loads]} { fail "$file was made for another load axis: $line" }
        foreach a $axis b $loads {
          if {![string is double -strict $a] || abs($a - $b) > 1e-9} { fail "$file was made for another load axis: $line" }
        }
      }
      CEILING {
        if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
          fail "$file line $number is not understood: $line"
        }
      }
      PORT {
        if {![dict exists $heads LOADS]} { fail "$file line $number comes before LOADS" }
        set name [lindex $words 1]
        if {[dict exists $steps $name]} { fail "$file lists $name twice" }
        incr count
        set form [lindex $words 2]
        if {$form in {NONE ZERO} && [llength $words] == 4 && [string is double -strict [lindex $words 3]]} {
          dict set steps $name {}
          continue
        }
        lassign [lrange $words 3 4] low high
        set pairs [lrange $words 5 end]
        if {$form ne "STEP" || ![string is double -strict $low] || ![string is double -strict $high] || $low >= $high
            || ![llength $pairs] || [llength $pairs] % 2} {
          fail "$file line $number is not understood: $line"
        }
        set figures {}
        foreach {figure height} $pairs {
          if {![regexp {^(delay|transition)_(max|min)/(rise|fall)$} $figure] || ![string is double -strict $height]
              || [dict exists $figures $figure]} {
            fail "$file line $number is not understood: $line"
          }
          dict set figures $figure $height
        }
        # The segment (l_k, l_k+1] that holds the bracket (low, high]; a
        # bracket beyond either end of the axis needs no allowance.
        set segment {}
        if {$high > [lindex $loads 0] && $low < [lindex $loads end]} {
          foreach a [lrange $loads 0 end-1] b [lrange $loads 1 end] {
            if {$low >= $a && $high <= $b} { set segment [list $a $b] }
          }
          if {![llength $segment]} { fail "$file: the bracket $low to $high fF of $name holds a load of the axis" }
        }
        dict set steps $name [list segment $segment low $low high $high figures $figures]
      }
      END {
        if {[llength $words] != 2 || [lindex $words 1] ne $count} {
          fail "$file ends with $line after $count ports"
        }
        set ended 1
      }
      default { fail "$file line $number is not understood: $line" }
    }
    dict set heads $head 1
  }
  foreach head {CORNER LOADS CEILING END} {
    if {![dict exists $heads $head]} { fail "$file has no $head line" }
  }
  foreach name $outputs {
    if {![dict exists $steps $name]} { fail "$name is missing in the step table $file" }
  }
  foreach name [dict keys $steps] {
    if {$name ni $outputs} { fail "$file lists $name, which is not an output of the block" }
  }
  return $steps
}

set steps {}
if {$tables} {
  set outputs {}
  foreach {name direction supply} $ports {
    if {$direction eq "OUTPUT" && !$supply} { lappend outputs $name }
  }
  set steps [read_steps $::env(TIMING_MODEL_STEPS_TABLE) [dict get [template_axes $::env(TIMING_MODEL_POINTS_LIB)] load] $outputs]
  set in_range 0
  dict for {name entry} $steps {
    if {[llength $entry] && [llength [dict get $entry segment]]} { incr in_range }
  }
  puts "STEPS $corner: [dict size $steps] outputs in the step table, $in_range with a step inside the load axis"
}

# FIGURES
proc point_label {point} {
  lassign $point set d c l
  if {$d eq ""} { return "ideal transitions, SDC load" }
  return [format "data %g ps, clock %g ps, load %g fF" $d $c $l]
}

# The bar of one figure, and the step that widened it or "" elsewhere.
proc bar {key block_value} {
  global points steps
  set point [lindex $points [lindex $key 0]]
  set set [lindex $point 0]
  switch $set {
    grid { return {1.0 {}} }
    ideal { return [list [expr {max(1.0, 0.01 * abs($block_value))}] {}] }
    midpoint {}
    default { fail "unknown point set $set" }
  }
  set kind [lindex $key 1]
  if {![regexp {^(output|through|transition)_(max|min)$} $kind -> figure extreme]} { return {2.0 {}} }
  set name [lindex $key 2]
  set entry [dict get $steps $name]
  if {![llength $entry] || ![llength [dict get $entry segment]]} { return {2.0 {}} }
  lassign [dict get $entry segment] a b
  set load [lindex $point 3]
  if {$load <= $a || $load >= $b} { return {2.0 {}} }
  set figure [expr {$figure eq "transition" ? "transition" : "delay"}]_$extreme/[lindex $key 3]
  if {![dict exists $entry figures $figure]} { fail "the step table has no $figure step of $name, whose segment holds $kind [lrange $key 2 end]" }
  set height [dict get $entry figures $figure]
  return [list [expr {2.0 + abs($height) / 2.0}] $height]
}

set bar_text {grid "1 ps" midpoint "2 ps, or 2 ps and half the step in a step segment" ideal "1 ps or 1%"}
set kinds {setup hold reset output_max output_min through_max through_min}
if {$tables} { lappend kinds transition_max transition_min }
lappend kinds insertion_max insertion_min
set required [lsearch -all -inline -not -glob $kinds through_*]
if {!$tables} { set required [lsearch -all -inline -not $required reset] }

set grouped {}
foreach key [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
  set point [lindex $points [lindex $key 0]]
  dict lappend grouped [list [lindex $key 1] [lindex $point 0]] $key
}
set sets [lsort -unique [lmap point $points {lindex $point 0}]]

proc largest_text {label worst key {extra ""}} {
  global points
  if {$key eq ""} { return "" }
  return [format ", largest difference%s %.2f ps (%s at %s%s)" $label $worst [join [lrange $key 2 end]] \
    [point_label [lindex $points [lindex $key 0]]] $extra]
}

set failed [llength $port_problems]
foreach kind $kinds {
  set largest [dict create grid - elsewhere - steps - share -]
  foreach set $sets {
    if {![dict exists $grouped [list $kind $set]]} {
      if {$kind in $required} {
        puts "FAIL $corner $pass $kind $set: no arc measured on either side"
        set failed 1
      }
      continue
    }
    set keys [dict get $grouped [list $kind $set]]
    set kind_arcs [llength [lsort -unique [lmap key $keys {lrange $key 2 end}]]]
    set kind_points [llength [lsort -unique [lmap key $keys {lindex $key 0}]]]
    set problems {}
    set one_sided {}
    set other_mode 0
    set safe_count 0
    set safe_worst 0.0
    set safe_key {}
    set worst -1.0
    set worst_key {}
    set step_count 0
    set step_worst -1.0
    set step_key {}
    set step_bar 0.0
    set step_height 0.0
    foreach key $keys {
      set arc [join [lrange $key 2 end]]
      set point [point_label [lindex $points [lindex $key 0]]]
      if {![dict exists $model_figures $key]} {
        lappend one_sided [format "%s at %s: %.1f ps in the block, no arc in the model" $arc $point [dict get $block_figures $key]]
        continue
      }
      if {![dict exists $block_figures $key]} {
        # One model serves both modes, so in a mode's own pass it keeps the
        # arcs of the other mode. Those are compared in the free pass.
        if {$tables && $pass ne "free"} {
          incr other_mode
          continue
        }
        lappend one_sided [format "%s at %s: %.1f ps in the model, no path in the block" $arc $point [dict get $model_figures $key]]
        continue
      }
      set block_value [dict get $block_figures $key]
      set model_value [dict get $model_figures $key]
      set difference [expr {abs($model_value - $block_value)}]
      lassign [bar $key $block_value] limit height
      if {$height ne ""} { incr step_count }
      if {$difference > $limit} {
        # The free pass holds the worst of both modes, so in a mode's own
        # pass the model may only err on the safe side.
        set safe [expr {$kind in {setup hold output_max insertion_max} ? $model_value > $block_value
          : $kind in {reset output_min insertion_min} ? $model_value < $block_value : 0}]
        if {$tables && $pass ne "free" && $safe} {
          if {$difference > $safe_worst} {
            set safe_worst $difference
            set safe_key $key
          }
          incr safe_count
          continue
        }
        set line [format "%s at %s: block %.2f ps, model %.2f ps, bar %.2f ps" $arc $point $block_value $model_value $limit]
        if {$height ne ""} { append line [format ", step %.2f ps" $height] }
        lappend problems [list $difference $line]
      }
      if {$height ne ""} {
        if {$difference > $step_worst} {
          set step_worst $difference
          set step_key $key
          set step_bar $limit
          set step_height $height
        }
      } elseif {$difference > $worst} {
        set worst $difference
        set worst_key $key
      }
    }
    set label [expr {$set eq "midpoint" ? " elsewhere" : ""}]
    set text [largest_text $label $worst $worst_key]
    if {$step_key ne ""} {
      append text [largest_text " in step segments" $step_worst $step_key \
        [format ", bar %.2f ps, step %.2f ps" $step_bar $step_height]]
    }
    if {$set eq "grid" && $worst_key ne ""} { dict set largest grid [format %.2f $worst] }
    if {$set eq "midpoint"} {
      if {$worst_key ne ""} { dict set largest elsewhere [format %.2f $worst] }
      if {$step_key ne ""} {
        dict set largest steps [format %.2f $step_worst]
        dict set largest share [format "%.2f/%.2f" $step_worst $step_bar]
      }
    }
    set summary "$kind_arcs arcs at $kind_points points"
    if {$step_count} { append summary " ($step_count figures in step segments)" }
    if {$other_mode} { append summary " ($other_mode figures of the other mode's arcs, not in this mode's block)" }
    if {$safe_count} {
      append summary [format " (%d figures beyond the bar on the safe side, by up to %.2f ps at %s %s)" $safe_count $safe_worst \
        [join [lrange $safe_key 2 end]] [point_label [lindex $points [lindex $safe_key 0]]]]
    }
    if {[llength $problems] || [llength $one_sided]} {
      set failed 1
      puts "FAIL $corner $pass $kind $set: of $summary, [llength $problems] figures differ by more than\
        [dict get $bar_text $set] and [llength $one_sided] are on one side only$text"
      set listed [concat $one_sided [lmap problem [lsort -real -decreasing -index 0 $problems] {lindex $problem 1}]]
      foreach line [lrange $listed 0 9] { puts "  $line" }
      if {[llength $listed] > 10} { puts "  and [expr {[llength $listed] - 10}] more" }
    } else {
      puts "PASS $corner $pass $kind $set: $summary agree within [dict get $bar_text $set]$text"
    }
  }
  if {$tables && [lsearch -exact $sets midpoint] >= 0} {
    puts "LARGEST $corner $pass $kind [dict get $largest grid] [dict get $largest elsewhere] [dict get $largest steps] [dict get $largest share]"
  }
}
puts "COMPARED $corner $pass"
exit $failed
