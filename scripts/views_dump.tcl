source scripts/views_db.tcl

read_db $::env(VIEWS_ODB)
dump_database $::env(VIEWS_DUMP)
