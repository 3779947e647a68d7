# Lifts the bottom macro of target column TA by 0.024 um, so that its M4 pins
# fall between routing tracks. check_floorplan must report macro_legality on
# the database this writes:
#   openroad -exit -no_init tests/cases/floorplan_off_track_macro.tcl
#   FLOW_DIR=build/flow CHECK_PLACED_DB=build/flow-case/off_track_macro.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl
read_db build/flow/4_place.odb
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_target\\?\[0\\?\]\.} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 1} { error "target way 0 not found" }
file mkdir build/flow-case
write_db build/flow-case/off_track_macro.odb
