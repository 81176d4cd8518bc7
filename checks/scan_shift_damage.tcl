# Damaged copy of a scan database

read_db $::env(SCAN_SHIFT_ODB)
set block [ord::get_db_block]
set damage $::env(SCAN_SHIFT_DAMAGE)

# Walk a chain from its scan input to its tenth flop
proc chain_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flop ""
  for {set step 0} {$step < 10} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set flop $next
    set net [[$flop findITerm QN] getNet]
  }
  if {$flop eq ""} {
    utl::error CHK 1 "chain $chain has no flop on its scan input"
  }
  return $flop
}

switch $damage {
  cut {
    # Cut the scan input of a flop in chain 5
    set flop [chain_flop 5]
    [$flop findITerm SI] disconnect
    puts "damage: [$flop getName]/SI cut in chain 5"
  }
  swap {
    # Swap the scan inputs of two flops in chains 2 and 3
    set first [chain_flop 2]
    set second [chain_flop 3]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "damage: [$first getName]/SI and [$second getName]/SI swapped between chains 2 and 3"
  }
  enable {
    # Tie the scan enable of a flop in chain 7 low
    set flop [chain_flop 7]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] damage_tie]
    set net [odb::dbNet_create $block damage_scan_enable]
    [$tie findITerm L] connect $net
    [$flop findITerm SE] connect $net
    puts "damage: [$flop getName]/SE tied low in chain 7"
  }
  default {
    utl::error CHK 2 "unknown damage $damage"
  }
}

write_db $::env(SCAN_SHIFT_DAMAGED)
