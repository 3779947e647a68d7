source flow/setup.tcl

# SESSIONS
# The edit, each window route, each measurement and each repair run in
# sessions of their own, for the reasons given in flow/eco.tcl. The edit
# writes 6_3_eco.odb in this stage's folder, so that the 1.0 stage's route,
# measure and repair scripts serve here unchanged.
file mkdir $flow_dir/logs $flow_dir/reports
set start_dir [file dirname $::env(ECO_START)]
file copy -force $start_dir/reports/scan_chains.rpt [report_file scan_chains.rpt]
set openroad [info nameofexecutable]
set threads $::env(FLOW_THREADS)
set func_sdc $::env(FLOW_SDC)

proc session {script round {step ""}} {
  global openroad threads flow_dir
  set name [file rootname [file tail $script]]
  if {$step ne ""} { append name _$step }
  set log $flow_dir/logs/7_${name}_$round.log
  set ::env(ECO_ROUND) $round
  set ::env(ECO_STEP) $step
  set start [clock seconds]
  if {[catch {exec $openroad -threads $threads -exit -no_init -log $log $script >/dev/null 2>@1} message]} {
    utl::error FLW 160 "$script failed in round $round, see $log: $message"
  }
  return [expr {[clock seconds] - $start}]
}

proc read_status {name} {
  set handle [open [report_file $name]]
  set values [string trim [read $handle]]
  close $handle
  return $values
}

proc route_round {round} {
  for {set attempt 1} {1} {incr attempt} {
    set seconds [session flow/eco_route.tcl $round window]
    if {[read_status eco_round${round}_window.status] eq "routed"} break
    if {$attempt >= 4} { utl::error FLW 161 "detailed route failed in round $round after $attempt attempts" }
  }
  incr seconds [session flow/eco_route.tcl $round merge]
  return $seconds
}

proc measure {round} {
  global func_sdc
  set seconds [session flow/eco_measure.tcl $round func]
  set ::env(FLOW_SDC) constraints/itp_shift.sdc
  incr seconds [session flow/eco_measure.tcl $round shift]
  set ::env(FLOW_SDC) $func_sdc
  lassign [read_status eco_round${round}_func.status] setup hold violations electrical
  lassign [read_status eco_round${round}_shift.status] shift_setup shift_hold - shift_electrical
  utl::info FLW 162 [format "round %d shift mode: setup %.1f ps, hold %.1f ps, %d electrical" \
    $round $shift_setup $shift_hold $shift_electrical]
  return [list [expr {min($setup, $shift_setup)}] [expr {min($hold, $shift_hold)}] \
    $violations [expr {$electrical + $shift_electrical}] $seconds]
}

# EDIT AND ROUNDS
# Round 1 adds the fold and routes its nets. Any later round is a repair of
# the 1.0 stage's kind on what the measurement of the round before found.
set start [clock seconds]
set round 1
set edit_seconds [session flow/fold_edit.tcl $round]
set route_seconds [route_round $round]
utl::info FLW 163 [format "round 1: edit took %d s, routing %d s" $edit_seconds $route_seconds]
while 1 {
  lassign [measure $round] setup_slack hold_slack violations electrical seconds
  utl::info FLW 164 [format "round %d: setup %.1f ps, hold %.1f ps, %d routing violations, %d electrical, measured in %d s" \
    $round $setup_slack $hold_slack $violations $electrical $seconds]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $violations == 0 && $electrical == 0} break
  if {$round >= $eco_rounds} break
  incr round
  set repair_seconds [session flow/eco_repair.tcl $round]
  if {[read_status eco_round$round.nets] eq ""} {
    utl::info FLW 165 "round $round left every wire as it was"
    continue
  }
  set route_seconds [route_round $round]
  utl::info FLW 166 [format "round %d: repair took %d s, routing %d s" $round $repair_seconds $route_seconds]
}
utl::info FLW 167 [format "fold ECO took %d s" [expr {[clock seconds] - $start}]]
file copy -force [report_file eco_round$round.spef] [report_file eco.spef]
file copy -force [report_file eco_round${round}_func_timing.rpt] [report_file eco_timing.rpt]
