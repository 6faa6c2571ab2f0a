# Final database and its DEF for streaming
read_db $::env(INPUT)
source flow/supplies.tcl
global_connect

write_db $::env(OUTPUT)
write_def $::env(DEF)
