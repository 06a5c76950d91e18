# A tile with one link of a chain broken: CUT_PIN (SI or SE) of the flop
# CUT_FLOP places back from scan_out[CUT_CHAIN] is moved to a net of its own
# that nothing drives.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# walk back along the chain
set net [[$block findBTerm "scan_out\[$::env(CUT_CHAIN)\]"] getNet]
set flops 0
while {$flops < $::env(CUT_FLOP)} {
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    error "chain $::env(CUT_CHAIN) has fewer than $::env(CUT_FLOP) flops"
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

set pin [$inst findITerm $::env(CUT_PIN)]
$pin disconnect
$pin connect [odb::dbNet_create $block scan_cut]
puts "cut [string map {\\ {}} [$inst getName]]/$::env(CUT_PIN) on chain $::env(CUT_CHAIN)"
write_db $::env(OUTPUT_DB)
