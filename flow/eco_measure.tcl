source flow/setup.tcl
source flow/checks.tcl
set round $::env(ECO_ROUND)
set mode $::env(ECO_STEP)
read_stage_database $flow_dir/6_3_eco.odb $route_corners

# ROUTING MARKERS
# Round 0 counts the markers of the block's detailed route. A later round
# checks the merged block over the rerouted nets' area (flow/eco_markers.tcl),
# in the mission-mode session, before extraction drops the router's patches.
set marker_file [report_file [expr {$round == 0 ? "route_drc.rpt" : "eco_round${round}_check.rpt"}]]
set baseline_file [report_file eco_baseline.rpt]
if {$round == 0 && $mode eq "func"} {
  source flow/eco_markers.tcl
  check_baseline $baseline_file $marker_file
}
if {$round > 0 && $mode eq "func"} {
  source flow/eco_markers.tcl
  set handle [open [report_file eco_round$round.nets]]
  set names [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $names]} {
    check_eco_markers $names $eco_check_margin $eco_check_span $eco_check_limit \
      $marker_file [report_file eco_round${round}_check_raw.rpt] $baseline_file
  } else {
    # A round that rerouted nothing keeps the markers of the round before.
    file copy -force [report_file [expr {$round == 1 ? "route_drc.rpt" : "eco_round[expr {$round - 1}]_check.rpt"}]] $marker_file
  }
}

# EXTRACTION
# Each corner reads the SPEF by itself. A single read without -corner left
# the fast corner's hold a few ps away from sign-off's.
set spef [report_file eco_round$round.spef]
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner $route_corners {
  read_spef -corner $corner $spef
}
set timing_file [report_file eco_round${round}_${mode}_timing.rpt]
report_timing_summary $timing_file
foreach corner $route_corners {
  report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1 -format end >> $timing_file
}

# The count is read back from the marker file written above.
if {![file exists $marker_file]} { utl::error FLW 83 "no marker file $marker_file" }
set handle [open $marker_file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# ELECTRICAL
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all -line {\(VIOLATED\)$} [utl::redirectStringEnd]]

set handle [open [report_file eco_round${round}_$mode.status] w]
puts $handle [list [worst_slack -max] [worst_slack -min] $violations $electrical]
close $handle
