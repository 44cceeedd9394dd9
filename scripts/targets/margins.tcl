# ECO MARGIN COUNTS OF A FINAL LAYOUT
# Figures for the run records, not a check: at the fast corner the endpoints
# under 5 ps of hold slack, at the slow corner the data nets between 70 and
# 90 ps of slew (margin_counts.tcl), in the functional mode, on the
# parasitics of the level's signoff run.
source [file dirname [info script]]/load.tcl
source $::env(TARGETS_ROOT)/flow/scripts/margin_counts.tcl
set level $::env(TARGETS_LEVEL)
set corner $::env(TARGETS_CORNER)
targets_read_level $level $corner
targets_read_spef $::env(TARGETS_SPEF)
targets_constrain $level func
if {$corner eq "fast"} {
  puts "MARGIN $level fast: [margin_near_hold] endpoints under 5 ps of hold slack"
} else {
  puts "MARGIN $level slow: [margin_slow_nets] data nets between 70 and 90 ps of slew"
}
