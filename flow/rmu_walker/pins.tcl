# PINS
# The page-table port is on the east edge, next to the east ports of the top,
# and every other port on the south edge.
set east {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match ptw_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
