# Usage: tclsh flow/timing_model_write.tcl CORNER TABLES_DIR HANDOFF_DIR
lassign $argv corner tables_dir handoff_dir

proc fail {message} {
  puts stderr "timing_model_write: $message"
  exit 1
}

proc read_tables {file} {
  if {![file exists $file]} { fail "$file does not exist" }
  set handle [open $file]
  set tables [read $handle]
  close $handle
  return $tables
}

proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# TEMPLATES
proc templates {axes} {
  set data [number_list [dict get $axes data]]
  set clock [number_list [dict get $axes clock]]
  set load [number_list [dict get $axes load]]
  return [join [list \
    "  lu_table_template(constraint_template) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"$data\");" \
    "    index_2(\"$clock\");" \
    "  \}" \
    "  lu_table_template(delay_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$clock\");" \
    "    index_2(\"$load\");" \
    "  \}" \
    "  lu_table_template(insertion_template) \{" \
    "    variable_1 : input_net_transition;" \
    "    index_1(\"$clock\");" \
    "  \}"] \n]
}

# Rows of a two-axis table, each row one point of the first axis.
proc table_rows {figures key first second} {
  set rows {}
  for {set i 0} {$i < $first} {incr i} {
    set row {}
    for {set j 0} {$j < $second} {incr j} {
      if {![dict exists $figures $key [list $i $j]]} { fail "no figure for $key at point $i $j" }
      lappend row [dict get $figures $key [list $i $j]]
    }
    lappend rows $row
  }
  return $rows
}

proc values_lines {indent rows} {
  set quoted [lmap row $rows {format {"%s"} [number_list $row]}]
  return "${indent}values([join $quoted ", \\\n$indent       "]);"
}

# Where the group of a pin starts and ends in an arc list.
proc pin_span {text name} {
  set first [string first "\n    pin(\"$name\") \{" $text]
  if {$first < 0} { fail "no pin $name in an arc list" }
  set last [string first "\n    \}" $text $first]
  if {$last < 0} { fail "pin $name has no end in an arc list" }
  return [list [expr {$first + 1}] [expr {$last + 5}]]
}

# MODEL
# The arc list of write_timing_model is rewritten line by line: each table
# takes the measured figures of the arc that the lines above it name, and
# each pin its capacitance and limit.
proc write_model {tables file library_name side} {
  set axes [dict get $tables axes]
  set figures [dict get $tables figures]
  set caps [dict get $tables input_caps]
  set clock_ports [dict get $tables clock_ports]
  set text [dict get $tables arcs]
  set data_points [llength [dict get $axes data]]
  set clock_points [llength [dict get $axes clock]]
  set load_points [llength [dict get $axes load]]
  set used {}
  set lines {}
  set skip_template 0
  set pin {}
  set direction {}
  foreach line [split $text \n] {
    if {$skip_template} {
      if {[regexp {^\s*\}\s*$} $line]} { set skip_template 0 }
      continue
    }
    if {[regexp {^library \(} $line]} {
      lappend lines "library ($library_name) \{"
      continue
    }
    if {[regexp {^\s*lu_table_template\(template_} $line]} {
      if {![info exists templates_written]} {
        lappend lines [templates $axes]
        set templates_written 1
      }
      set skip_template 1
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction {}
      set table_axes $axes
      set table_figures $figures
      lappend lines $line
      continue
    }
    if {[regexp {^(\s*)direction : (\S+);} $line -> indent direction]} {
      lappend lines $line
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent value]} {
      if {$direction eq "input" && [dict exists $caps $pin]} {
        set rise [dict get $caps $pin rise]
        set fall [dict get $caps $pin fall]
        lappend lines [format "%scapacitance : %.4f;" $indent [expr {max($rise, $fall)}]]
        lappend lines [format "%srise_capacitance : %.4f;" $indent $rise]
        lappend lines [format "%sfall_capacitance : %.4f;" $indent $fall]
        set ceiling [lindex [dict get $table_axes [expr {[dict exists $clock_ports $pin] ? "clock" : "data"}]] end]
        lappend lines [format "%smax_transition : %.5f;" $indent $ceiling]
      } elseif {$direction eq "output"} {
        lappend lines "${indent}capacitance : 0.0000;"
        lappend lines [format "%smax_capacitance : %.5f;" $indent [lindex [dict get $table_axes load] end]]
      } else {
        lappend lines $line
      }
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related {}
      set sense positive_unate
      set type {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      if {![regexp {^(setup|hold)_rising$|^rising_edge$|^(min|max)_clock_tree_path$} $type]} {
        fail "arc type $type at $pin is not handled"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
      regexp {^(setup|hold)} $type role
      set key [list $role $pin $rf [dict get $clock_ports $related] rise]
      set rows [table_rows $table_figures $key [llength [dict get $table_axes data]] [llength [dict get $table_axes clock]]]
      dict set used $key 1
      lappend lines "$indent${rf}_constraint(constraint_template) \{"
      lappend lines [values_lines "$indent  " $rows]
      set pending_values 1
      continue
    } elseif {[regexp {^(\s*)cell_(rise|fall)\(scalar\) \{} $line -> indent rf]} {
      if {![string match *_clock_tree_path $type]} { fail "scalar delay on $pin of type $type" }
      set from [expr {$sense eq "negative_unate" ? ($rf eq "rise" ? "fall" : "rise") : $rf}]
      set key [list $type [dict get $clock_ports $pin] "$from $rf"]
      set row {}
      for {set j 0} {$j < $clock_points} {incr j} {
        if {![dict exists $table_figures $key [list $j]]} { fail "no figure for $key at clock point $j" }
        lappend row [dict get $table_figures $key [list $j]]
      }
      dict set used $key 1
      lappend lines "${indent}cell_$rf\(insertion_template) \{"
      lappend lines "$indent  values(\"[number_list $row]\");"
      set pending_values 1
      continue
    } elseif {[regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\(template_[0-9]+\) \{} $line -> indent first second]} {
      if {$type ne "rising_edge"} { fail "load table on $pin of type $type" }
      if {$first eq "cell"} {
        set kind delay_$side
        set rf $second
      } else {
        set kind transition_$side
        set rf $first
      }
      set key [list $kind $pin $rf [dict get $clock_ports $related] rise]
      set rows [table_rows $table_figures $key $clock_points $load_points]
      dict set used $key 1
      lappend lines "$indent$first\_$second\(delay_template) \{"
      lappend lines [values_lines "$indent  " $rows]
      set pending_values 1
      continue
    }
    if {[info exists pending_values] && $pending_values} {
      # The index and values lines of the table written above.
      if {[regexp {^\s*(index_[0-9]|values)\(} $line]} continue
      set pending_values 0
    }
    lappend lines $line
  }

  # Every measured arc of this side must have been written.
  dict for {key points} $figures {
    set kind [lindex $key 0]
    if {[regexp {^(delay|transition)_(max|min)$} $kind -> what extreme] && $extreme ne $side} continue
    if {![dict exists $used $key]} { fail "arc $key was measured but is not in the arc list" }
  }

  set handle [open $file.new w]
  puts $handle "/* Generated by make handoff from the final database and its SPEF (scripts/timing_model_tables). Do not edit. */"
  puts -nonewline $handle [join $lines \n]
  close $handle
  file rename -force $file.new $file
}

# EARLY AND LATE
# Both models of a corner come from the same points, and no early arrival
# may lie after the late one. Transitions are not held to an order: the min
# and max slews at a port come from two delay calculations, with the range
# of each pin's capacitance, and the min one was seen up to 0.4 ps longer.
proc check_pairs {tables label} {
  dict for {key points} [dict get $tables figures] {
    lassign $key kind pin rf clock edge
    if {![regexp {^(delay)_max$} $kind -> what]} continue
    set early_key [list ${what}_min $pin $rf $clock $edge]
    if {![dict exists [dict get $tables figures] $early_key]} { fail "$label: $key has no early figure" }
    dict for {point value} $points {
      set early [dict get [dict get $tables figures] $early_key $point]
      if {$early > $value + 1e-6} { fail "$label: $key at $point is [format %.3f $value] late and [format %.3f $early] early" }
    }
  }
}

# One session measured the checks and insertion and another the outputs,
# from the same arc list and clock points.
set checks [read_tables $tables_dir/tables_checks_$corner.tcl]
set outputs [read_tables $tables_dir/tables_outputs_$corner.tcl]
if {[dict get $checks arcs] ne [dict get $outputs arcs]} { fail "the two sessions of $corner listed other arcs" }
if {[dict get $checks axes clock] ne [dict get $outputs axes clock]} {
  fail "the two sessions of $corner found other clock points"
}
set tables $checks
dict set tables axes load [dict get $outputs axes load]
dict for {key points} [dict get $outputs figures] {
  if {[dict exists $tables figures $key]} { fail "$key measured in both sessions" }
  dict set tables figures $key $points
}
check_pairs $tables $corner

write_model $tables $handoff_dir/itp_$corner.lib itp_$corner max
write_model $tables $handoff_dir/itp_${corner}_min.lib itp_${corner}_min min

# The parent maps every corner onto the arcs of the first one it reads, so
# each corner's pins and arcs are written out for the driver to compare.
set handle [open $tables_dir/arcs_$corner.txt w]
foreach line [split [dict get $tables arcs] \n] {
  if {[regexp {^\s*(pin|bus)\(|related_pin|timing_type|timing_sense|_constraint\(|cell_(rise|fall)\(|_transition\(} $line]} {
    puts $handle [string trim $line]
  }
}
close $handle
