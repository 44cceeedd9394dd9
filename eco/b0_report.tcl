source $::env(B0_ROOT)/eco/b0_load.tcl
b0_report $::env(B0_WHEN)
