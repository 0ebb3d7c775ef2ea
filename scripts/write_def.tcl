# DEF of a saved stage, for the checks and for sign-off's early run
read_db $::env(ODB)
write_def $::env(DEF)
