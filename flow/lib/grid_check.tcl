# The supply grid of a database, with every shape joined to the block pins. Run
# by openroad with CCL_ODB set. Cells reach the rails only once they are legal,
# so with CCL_GRID_FIXED=1 (a database before detailed placement) only the grid,
# the macros and the taps are held to it; the session is not saved.

read_db $::env(CCL_ODB)
set block [ord::get_db_block]

if {[info exists ::env(CCL_GRID_FIXED)] && $::env(CCL_GRID_FIXED)} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "grid_check: $removed cells not yet legal are left out"
}

set failures 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL  power grid $net_name: $message"
    incr failures
  } else {
    puts "pass  power grid $net_name"
  }
}
if {$failures > 0} {
  exit 1
}
