# The tile with every third cell swapped to its SLVT twin, a third of the
# cells against the limit of a quarter. The SLVT check must reject it.
read_db $::env(INPUT_DB)
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_L $name] && [incr index] % 3 == 0} {
    $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  }
}
write_db $::env(OUTPUT_DB)
