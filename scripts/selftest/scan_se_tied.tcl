read_db $::env(SELFTEST_ODB)
source [file join [file dirname [info script]] common.tcl]

# SE of a sequencer flop tied low
# The chain still traces, but in shift the flop takes its functional input.
set flop [selftest_find {u_ctl.drain\[1\]*}]
set net [selftest_tie_low $flop SE]
puts "selftest: SE of [$flop getName] moved from [$net getName] to a tie-low cell"

write_db $::env(SELFTEST_OUT)
