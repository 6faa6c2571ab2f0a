# Filler cells, detailed routing and antenna repair
source flow/load.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# filler cells
# Placed ahead of detailed routing they route clean. The kit's decap cells are left out.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# detailed routing
set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/9_route_drc.rpt \
  -output_maze $::env(REPORTS)/9_route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1

# antenna repair
# The diodes need room, so the fillers come out for each round and go back after it.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS)/9_route_antenna_$round.txt]
  puts "route: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc $::env(REPORTS)/9_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/9_route_antenna.txt

write_db $::env(OUTPUT)
