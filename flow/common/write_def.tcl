read_db $::env(LAYOUT_IN)
write_def $::env(LAYOUT_OUT)
