# PINS
# Every port is on the south edge, which faces the spine of the top.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend names [$bterm getName]
}
set_io_pin_constraint -pin_names $names -region bottom:*
