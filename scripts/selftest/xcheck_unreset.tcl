read_db $::env(SELFTEST_ODB)
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]

# dec_valid from an unreset register
# The port buffer is fed from bit 0 of the decision register, which has no reset.
set register [selftest_find {u_argmax.decision_word\[0\]*}]
set name [$register getName]
foreach iterm [[[$block findBTerm dec_valid] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set pin [$buffer findITerm A]
set net [$pin getNet]
$pin disconnect
$pin connect [[$register findITerm QN] getNet]
puts "selftest: dec_valid buffer [$buffer getName] moved from [$net getName] to QN of $name"

write_db $::env(SELFTEST_OUT)
