read_db $::env(LAYOUT_IN)
set channel [open $::env(LAYOUT_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [regsub -all {\\(.)} [$inst getName] {\1}]
}
close $channel
