# no signal wires over the partitions
# The partitions route up to M6, and the top's M7 over them carries only their supply.
# Spine wires that the global router detoured over them came back as long buffered nets.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr count
}
puts "M7 closed to signals over $count partitions"

# stronger scan flops for the repair after global routing
unset_dont_use [get_lib_cells $::env(TOP_REPAIR_FLOP_CELLS)]
