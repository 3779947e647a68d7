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
write_timing_model -library_name itp_$corner -cell_name itp $handoff_dir/itp_$corner.lib
