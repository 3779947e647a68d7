source flow/setup.tcl

set report_corners {SS TT FF}
set reset_ports {rst_n ring_rst_n}
set synchronizer_pattern DFFASRHQNx1_ASAP7_75t_*
set reset_pin RESETN

proc fail {message} {
  puts "FAIL reset_pulse: $message"
  exit 1
}

if {![info exists ::env(RESET_DATABASE)] || ![file exists $::env(RESET_DATABASE)]} {
  fail "no database (set RESET_DATABASE)"
}
if {[info exists ::env(RESET_SPEF)] && ![file exists $::env(RESET_SPEF)]} {
  fail "no SPEF $::env(RESET_SPEF)"
}

# ONE SESSION PER CORNER
# Each corner takes two sessions. The first reads the transition that the
# SDC's port driver gives each reset port, and the second measures the pulse
# at the port with that transition and without the driver's delay, which the
# timer would otherwise add to both edges.
proc corner_session {corner slews} {
  set ::env(RESET_CORNER) $corner
  set ::env(RESET_SLEWS) $slews
  set status [catch {exec openroad -threads 1 -exit -no_init [info script] 2>@1} output]
  unset ::env(RESET_CORNER) ::env(RESET_SLEWS)
  puts [regsub {\n?child process exited abnormally$} $output ""]
  return [list $status $output]
}

if {![info exists ::env(RESET_CORNER)]} {
  set failed 0
  set summary {}
  foreach corner $report_corners {
    lassign [corner_session $corner {}] status output
    set slews [regexp -all -inline -line {^SLEW \S+ \S+ \S+ \S+$} $output]
    if {$status || ![llength $slews]} {
      lappend summary "FAIL $corner: no transitions at the reset ports"
      set failed 1
      continue
    }
    lassign [corner_session $corner $slews] status output
    if {$status} { set failed 1 }
    lappend summary {*}[regexp -all -inline -line {^(?:RESULT|FAIL) .*$} $output]
  }
  puts "\nSUMMARY"
  puts [join $summary \n]
  exit $failed
}

# DESIGN AND PARASITICS
set corner $::env(RESET_CORNER)
if {$corner ni $report_corners} { fail "unknown corner $corner" }
load_libraries $corner
read_db $::env(RESET_DATABASE)
if {[info exists ::env(RESET_CASE)]} { source $::env(RESET_CASE) }
set_cmd_units -time ps -capacitance fF
source constraints/common/derates.sdc
if {[info exists ::env(RESET_SPEF)]} {
  read_spef $::env(RESET_SPEF)
  puts "$corner parasitics: $::env(RESET_SPEF)"
} else {
  set_parasitics
  estimate_parasitics -placement
  puts "$corner parasitics: placement estimate"
}

# TRANSITION AT THE PORTS
if {![info exists ::env(RESET_SLEWS)] || $::env(RESET_SLEWS) eq ""} {
  source constraints/common/boundary.sdc
  foreach port $reset_ports {
    if {[get_ports -quiet $port] eq ""} { fail "no port $port" }
    set port_pin [sta::get_port_pin [get_ports $port]]
    foreach edge {rise fall} {
      foreach limit {min max} {
        puts "SLEW $port $edge $limit [get_property $port_pin slew_${limit}_$edge]"
      }
    }
  }
  exit 0
}
foreach slew $::env(RESET_SLEWS) {
  lassign $slew -> port edge limit value
  set_input_transition -$edge -$limit $value [get_ports $port]
}

# RESET NETS
# Each port is followed through buffers. Every pin that it reaches beyond
# them must be the reset pin of a synchronizer flop.
proc reset_sinks {port} {
  global synchronizer_pattern reset_pin drivers
  set sinks {}
  lappend drivers $port
  set nets [list [get_nets -quiet $port]]
  if {[lindex $nets 0] eq ""} { fail "no net on port $port" }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer]} {
        puts "$port passes [get_full_name $cell] ([get_name $master])"
        set output [get_pins -of_objects $cell -filter "direction==output"]
        lappend drivers [get_full_name $output]
        lappend nets [get_nets -of_objects $output]
      } elseif {[string match $synchronizer_pattern [get_name $master]] \
                  && [get_property $pin lib_pin_name] eq $reset_pin} {
        lappend sinks [get_full_name $pin]
      } else {
        fail "$port reaches [get_full_name $pin] ([get_name $master]), not a synchronizer's $reset_pin"
      }
    }
  }
  if {[llength $sinks] != 2} { fail "$port reaches [llength $sinks] synchronizer flops, not 2" }
  return $sinks
}

# PULSE AS A CLOCK
# The low phase of a clock on each port stands for the reset pulse. The timer
# carries its falling edge late and its rising edge early to every pin of the
# reset net and checks each pin's Liberty pulse width at that pin's own
# transition. Common-path credit is turned off, because the two edges are
# different transitions through every stage.
foreach port $reset_ports {
  if {[get_ports -quiet $port] eq ""} { fail "no port $port" }
  dict set sinks $port [reset_sinks $port]
  puts "$corner $port reaches [join [dict get $sinks $port] {, }]"
  create_clock -name $port -period 10000 -waveform {0 5000} [get_ports $port]
}
set_propagated_clock [all_clocks]
sta::set_crpr_enabled 0

# A reset net that the SPEF leaves out would be timed as a bare wire.
if {[info exists ::env(RESET_SPEF)]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lmap line [split [sta::redirect_string_end] \n] {string trim $line}]
  foreach driver $drivers {
    if {$driver in $unannotated} { fail "$corner: the SPEF gives no parasitics for the net of $driver" }
  }
}

# CHECKS
# Each check gives the pin's delay from the port for the falling edge (late)
# and the rising edge (early), and the pin's required low width. The pulse
# at the port must cover the width plus the difference of the two delays.
sta::redirect_string_begin
report_check_types -min_pulse_width -verbose -max_count 1000
set report [sta::redirect_string_end]
set checks {}
foreach line [split $report \n] {
  if {[regexp {^Pin: (\S+)} $line -> pin]} {
    set delays {}
    set clock ""
  } elseif {[regexp {clock (\S+) \(fall edge\)} $line -> name]} {
    set clock $name
  } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> delay]} {
    lappend delays $delay
  } elseif {[regexp {^\s*([-0-9.]+)\s+required pulse width \(low\)} $line -> required]} {
    if {[llength $delays] != 2 || $clock eq ""} { fail "$corner: check of $pin not read:\n$report" }
    dict set checks $pin [list $clock {*}$delays $required]
  }
}

foreach port $reset_ports {
  foreach sink [dict get $sinks $port] {
    if {![dict exists $checks $sink]} { fail "$corner: no low pulse width check at $sink" }
  }
  set least 0.0
  dict for {pin check} $checks {
    lassign $check clock fall rise required
    if {$clock ne $port} continue
    set pulse [expr {$required + $fall - $rise}]
    puts [format "%s %s %s: width %.2f ps, fall %.2f ps late, rise %.2f ps early, pulse %.2f ps" \
      $corner $port $pin $required $fall $rise $pulse]
    if {$pulse > $least} { set least $pulse }
  }
  puts [format "RESULT %s %s least pulse at the port %.2f ps" $corner $port $least]
}
