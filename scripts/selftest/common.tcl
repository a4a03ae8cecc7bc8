# Shared by the faults of make selftest: each fault script sources this
# file after reading the placed database.

# The first instance whose name, without escapes, matches the pattern
proc selftest_find {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name]} {
      return $inst
    }
  }
  error "selftest: no instance matches $pattern"
}

# Moves an input pin of an instance from its net to a new tie-low cell, and
# returns the net that it left
proc selftest_tie_low {inst pin_name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] selftest_tie_low]
  set low [odb::dbNet_create $block selftest_low]
  [$tie findITerm L] connect $low
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  $pin disconnect
  $pin connect $low
  return $net
}
