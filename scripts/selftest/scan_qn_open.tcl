read_db $::env(SELFTEST_ODB)
source [file join [file dirname [info script]] common.tcl]

# QN of a sequencer flop left open
set flop [selftest_find {u_ctl.drain\[0\]*}]
set pin [$flop findITerm QN]
set net [$pin getNet]
$pin disconnect
puts "selftest: QN of [$flop getName] left open, [$net getName] has no driver"

write_db $::env(SELFTEST_OUT)
