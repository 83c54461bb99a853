# DEF of a stage's database, for the viewer and the early sign-off check
read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
