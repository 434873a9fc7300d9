# Write a stage's database as DEF
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# The writer gives the SRAMs' hold-room blockages both SOFT and PARTIAL,
# which DEF allows only one of, and DEF readers stop there. PARTIAL alone
# keeps what the blockage means to later steps: fill to 50% at most.
set channel [open $::env(DEF_FILE)]
set text [read $channel]
close $channel
set channel [open $::env(DEF_FILE) w]
puts -nonewline $channel [regsub -all {\+ SOFT \+ PARTIAL} $text {+ PARTIAL}]
close $channel
