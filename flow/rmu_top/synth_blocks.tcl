# PARTITION INSTANCES
# The partitions are black boxes in synthesis and hard macros afterwards, so
# their instances drop the parameters that the RTL front end gives them: a
# netlist of hard macros carries none, and OpenSTA cannot read them.
foreach block $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}
