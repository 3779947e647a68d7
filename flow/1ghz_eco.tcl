source flow/setup.tcl

# ROUNDS
# The 850 MHz grade's ECO stage, with the repair run in both modes. The shift
# mode's input ports are timed from another mean clock arrival than in
# mission mode, and after the first round of run r22 three of them missed
# hold by 4.5 ps at FF in shift mode alone, which a repair in mission mode
# never sees. Each measurement, repair and route runs in a session of its own. Extraction
# drops the router's patches from the database in memory, and a detailed
# route in a session that had extracted laid every net again over its old
# wires (488,824 markers at 30% of the first pass, on the routed database of
# run r09). A repair session reads the SPEF of the measurement before it.
file copy -force $flow_dir/6_2_route.odb $flow_dir/6_3_eco.odb
set openroad [info nameofexecutable]
set threads $::env(FLOW_THREADS)
set func_sdc $::env(FLOW_SDC)
set shift_sdc constraints/1ghz/modes/itp_shift.sdc

proc eco_session {script round {step ""}} {
  global openroad threads flow_dir
  set name [file rootname [file tail $script]]
  if {$step ne ""} { append name _$step }
  set log $flow_dir/logs/6_3_${name}_$round.log
  set ::env(ECO_ROUND) $round
  set ::env(ECO_STEP) $step
  set start [clock seconds]
  if {[catch {exec $openroad -threads $threads -exit -no_init -log $log $script >/dev/null 2>@1} message]} {
    utl::error FLW 84 "$script failed in round $round, see $log: $message"
  }
  return [expr {[clock seconds] - $start}]
}

proc read_status {name} {
  set handle [open [report_file $name]]
  set values [string trim [read $handle]]
  close $handle
  return $values
}

# The shift mode is timed from the SPEF that the mission mode extracted.
proc measure {round} {
  global func_sdc shift_sdc
  set seconds [eco_session flow/eco_measure.tcl $round func]
  set ::env(FLOW_SDC) $shift_sdc
  incr seconds [eco_session flow/eco_measure.tcl $round shift]
  set ::env(FLOW_SDC) $func_sdc
  lassign [read_status eco_round${round}_func.status] setup hold violations electrical
  lassign [read_status eco_round${round}_shift.status] shift_setup shift_hold - shift_electrical
  utl::info FLW 89 [format "round %d shift mode: setup %.1f ps, hold %.1f ps, %d electrical" \
    $round $shift_setup $shift_hold $shift_electrical]
  return [list [expr {min($setup, $shift_setup)}] [expr {min($hold, $shift_hold)}] \
    $violations [expr {$electrical + $shift_electrical}] $seconds]
}

set round 0
set start [clock seconds]
while 1 {
  lassign [measure $round] setup_slack hold_slack violations electrical seconds
  incr seconds [eco_session flow/eco_cells.tcl $round check]
  set clock_drivers [read_status eco_round${round}_cells.status]
  utl::info FLW 80 [format "round %d: setup %.1f ps, hold %.1f ps, %d routing violations, %d electrical, %d clock drivers to mend, measured in %d s" \
    $round $setup_slack $hold_slack $violations $electrical $clock_drivers $seconds]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $violations == 0 && $electrical == 0 && $clock_drivers == 0} break
  if {$round >= $eco_rounds} break
  incr round
  # Clock drivers that break flow/eco_cells.tcl's slew or supply rule are
  # resized or moved first, and their nets join this round's route.
  set cells_nets ""
  set cells_seconds 0
  if {$clock_drivers > 0} {
    set cells_seconds [eco_session flow/eco_cells.tcl $round fix]
    set cells_nets [read_status eco_round${round}_cells.nets]
  }
  set repair_seconds [eco_session flow/eco_repair.tcl $round]
  # The shift session counts as round 100 more, so that its delay cells get
  # names of their own. It reads this round's parasitics and markers, and
  # its list of nets to route holds every net that the first session left
  # without wires, with its own.
  set shift_round [expr {$round + 100}]
  file copy -force [report_file eco_round[expr {$round - 1}].spef] [report_file eco_round[expr {$shift_round - 1}].spef]
  set markers [report_file [expr {$round == 1 ? "route_drc.rpt" : "eco_round[expr {$round - 1}]_check.rpt"}]]
  file copy -force $markers [report_file eco_round[expr {$shift_round - 1}]_check.rpt]
  set ::env(FLOW_SDC) $shift_sdc
  incr repair_seconds [eco_session flow/eco_repair.tcl $shift_round shift]
  set ::env(FLOW_SDC) $func_sdc
  file copy -force [report_file eco_round$shift_round.nets] [report_file eco_round$round.nets]
  incr repair_seconds $cells_seconds
  if {$cells_nets ne ""} {
    set handle [open [report_file eco_round$round.nets] a]
    puts $handle $cells_nets
    close $handle
  }
  if {[read_status eco_round$round.nets] eq ""} {
    utl::info FLW 98 "round $round left every wire as it was"
    continue
  }

  # A pin that lost its access point beside a new cell stops the router
  # (DRT-1231). Its net joins the rerouted list and the window is drawn again.
  for {set attempt 1} {1} {incr attempt} {
    set route_seconds [eco_session flow/eco_route.tcl $round window]
    if {[read_status eco_round${round}_window.status] eq "routed"} break
    if {$attempt >= 4} { utl::error FLW 85 "detailed route failed in round $round after $attempt attempts" }
  }
  incr route_seconds [eco_session flow/eco_route.tcl $round merge]
  utl::info FLW 82 [format "round %d: repair took %d s, routing %d s" $round $repair_seconds $route_seconds]
}
if {$clock_drivers > 0} {
  utl::warn FLW 203 "$clock_drivers clock drivers still break the slew or supply rule after round $round"
}
utl::info FLW 79 [format "ECO stage took %d s" [expr {[clock seconds] - $start}]]
file copy -force [report_file eco_round$round.spef] [report_file eco.spef]
file copy -force [report_file eco_round${round}_func_timing.rpt] [report_file eco_timing.rpt]
