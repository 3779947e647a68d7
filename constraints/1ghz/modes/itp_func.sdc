set_cmd_units -time ps -capacitance fF

source constraints/1ghz/func/clocks.sdc
source constraints/common/derates.sdc

if {[info exists ::flow_scan_free]} {
  # scan_en is constant in both modes that sign-off times. The flow leaves it
  # free, so that its net is buffered and the SI paths get hold repair, and
  # bounds it like an asynchronous input with half the shift period to reach
  # every scan flop and clock gate in either domain.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
  # No clock edge launches it, so it has no hold check.
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Mission mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/1ghz/func/request.sdc
source constraints/1ghz/func/prediction.sdc
source constraints/1ghz/func/resolve.sdc
source constraints/func/ring.sdc
source constraints/1ghz/func/scan.sdc
source constraints/1ghz/common/reset.sdc
source constraints/1ghz/common/crossings.sdc
