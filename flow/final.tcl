# Final database and its DEF for streaming
read_db $::env(INPUT)
source flow/supplies.tcl
global_connect

write_db $::env(OUTPUT)
write_def $::env(DEF)

# boxes for the layout picture, without fill cells and straps
if {[info exists ::env(BOXES)]} {
  source flow/boxes.tcl
  write_boxes $::env(BOXES) 0
}
