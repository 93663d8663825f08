read_db $::env(HANDOFF_ODB)

# the ground pin renamed, so that the top has no pin VSS
[[ord::get_db_block] findBTerm VSS] rename GND
write_db $::env(HANDOFF_BAD_ODB)
