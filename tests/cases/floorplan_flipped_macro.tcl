# Turns the top macro of weight column WA from MY to R0 where it stands, so
# that its pins face the west edge of the core. check_floorplan must report
# macro_orientation on the database this writes.
set block [ord::get_db_block]
set flipped 0
foreach inst [$block getInsts] {
  if {[regexp {^g_weight\\?\[0\\?\]\.} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setOrient R0
    $inst setLocation {*}$location
    incr flipped
  }
}
if {$flipped != 1} { error "weight table 0 not found" }
