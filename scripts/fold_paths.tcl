# Worst setup path at SS and hold path at FF through the cells of the fold
# ECO, on its final database with the stage's own extraction.
source flow/setup.tcl
source flow/checks.tcl
read_stage_database $flow_dir/6_final.odb {SS FF}
foreach corner {SS FF} { read_spef -corner $corner [report_file eco.spef] }
set outputs [get_pins -quiet {fold_*/Y}]
if {[llength $outputs] == 0} { utl::error FLW 170 "no fold cells in $flow_dir/6_final.odb" }
puts "fold cells: [llength $outputs]"
report_checks -through $outputs -path_delay max -corner SS -fields {slew cap fanout} -digits 1
report_checks -through $outputs -path_delay min -corner FF -fields {slew cap fanout} -digits 1
foreach bit {9 10 11 12 13 14 15 16 17 18 19 20} {
  set pin [get_pins "u_request_stage.pc_q\\\[$bit\\\]/D"]
  puts [format "pc_q\[%d\]/D setup %.1f ps, hold %.1f ps (worst corner)" $bit \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
