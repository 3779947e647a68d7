source flow/floorplan.tcl

# WEIGHT COLUMNS IN THE ADDER'S ORDER
# The score adder forms its first carry-save level from tables 3c to 3c+2,
# but flow/floorplan.tcl deals the tables round the four outer columns, so
# each group of three drew weights from both sides of the die and the sum
# missed 1,000 ps at placement by 112 ps (run r21). The grade gives table t
# the place that the deal gave table 4 (t mod 3) + t / 3, which puts tables
# 0 to 2 in column WA, 3 to 5 in WB, 6 to 8 in EB and 9 to 11 in EA. The
# places are only exchanged, so halos, taps and rows stay as they are.
set places {}
dict for {index inst} $weights {
  if {$index >= 12} continue
  lassign [$inst getLocation] x y
  dict set places $index [list $x $y [$inst getOrient]]
}
dict for {index inst} $weights {
  if {$index >= 12} continue
  set from [expr {4 * ($index % 3) + $index / 3}]
  lassign [dict get $places $from] x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 120 [format "%-40s takes the place of table %d, %s at %.3f %.3f" [$inst getName] $from \
    $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set problems [macro_problems]
if {[llength $problems]} {
  utl::error FLW 121 "illegal macro placement after the column exchange:\n[join $problems \n]"
}
write_db $flow_dir/2_floorplan.odb
