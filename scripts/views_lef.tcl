source scripts/views_db.tcl

read_db $::env(VIEWS_ODB)

write_abstract_lef $::env(VIEWS_LEF_RAW)
dump_database $::env(VIEWS_DUMP)
