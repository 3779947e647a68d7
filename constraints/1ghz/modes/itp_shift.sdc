set_cmd_units -time ps -capacitance fF

source constraints/shift/clocks.sdc
source constraints/common/derates.sdc

# Shift mode holds the scan enable high, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/shift/core_ports.sdc
source constraints/shift/ring_ports.sdc
source constraints/1ghz/common/reset.sdc
source constraints/1ghz/common/crossings.sdc
