# DEF of a saved stage, for the sign-off command's early run
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
