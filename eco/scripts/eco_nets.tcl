read_db $::env(ECO_ROUTED_ODB)
set handle [open $::env(ECO_ROUTED_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  puts $handle [$net getName]
}
close $handle
