# DEF copy of one saved stage
read_db $::env(LAYOUT_IN)
write_def $::env(DEF_OUT)
