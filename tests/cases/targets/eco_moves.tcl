# Moves RMU_SHARE percent of a level's cells one site to the right, fill and
# taps aside, for the ECO change count's bad input.
read_db $::env(RMU_IN)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP BLOCK}} continue
  lappend cells $inst
}
set count [expr {int(ceil([llength $cells] * $::env(RMU_SHARE) / 100.0))}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [lrange $cells 0 [expr {$count - 1}]] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
}
puts "moved $count of [llength $cells] cells by $site database units"
write_db $::env(RMU_OUT)
