# DEF of a saved stage, for the project's checks that read DEF
read_db $::env(DB)
write_def $::env(DEF)
