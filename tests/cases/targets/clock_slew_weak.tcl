# A level whose clock buffers are all cut down to BUFx2, for
# make check-clock-slew-fails. A database without a tree is left as it is,
# since its unbuffered clock net breaks the limit already.
read_db $::env(RMU_IN)
set block [ord::get_db_block]

set weakened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx\d+\w*_ASAP7_75t_(\w+)$} $master -> flavour]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  incr weakened
}
puts "weakened $weakened clock buffers"

write_db $::env(RMU_OUT)
