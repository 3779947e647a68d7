# Turns the top macro of weight column WA from MY to R0 where it stands, so
# that its pins face the west edge of the core. check_floorplan must report
# macro_orientation on the database this writes:
#   openroad -exit -no_init tests/cases/floorplan_flipped_macro.tcl
#   FLOW_DIR=build/flow CHECK_PLACED_DB=build/flow-case/flipped_macro.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl
read_db build/flow/4_place.odb
set block [ord::get_db_block]
set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_weight\\?\[0\\?\]\.} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    incr flipped
  }
}
if {$flipped != 1} { error "weight table 0 not found" }
file mkdir build/flow-case
write_db build/flow-case/flipped_macro.odb
