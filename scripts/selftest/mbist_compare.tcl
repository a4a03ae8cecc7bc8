read_db $::env(SELFTEST_ODB)
source [file join [file dirname [info script]] common.tcl]

# Compare of u_ts2 cut from its flag
# The D pin of fail[6] (MBIST_CTRL bit 10) is tied low, so the flag never rises.
set flag [selftest_find {u_mbist.fail\[6\]*}]
set net [selftest_tie_low $flag D]
puts "selftest: D of [$flag getName] moved from [$net getName] to a tie-low cell"

write_db $::env(SELFTEST_OUT)
