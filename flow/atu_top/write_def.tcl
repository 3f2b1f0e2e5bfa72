# The routed top written again as DEF, for the release whose slices changed
# by ECO inside an unchanged top. As in the flow's final report, the
# routing obstructions of the layout stages are left out.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set count 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr count
}
puts "Obstructions left out: $count"
write_def $::env(TOP_DEF)
