# Antenna repair on the ECO stage's database, for a routed database that needed no other repair
# flow/eco.tcl copies such a database unchanged and so runs none of its own antenna rounds. The
# derivative's first routed database kept one net over the limit after the detailed route's three
# rounds (a Metal4 ratio of 345 against 200 at a reset synchronizer's RESET_B). A database that is
# clean is left as it is, byte for byte.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set violations [check_antennas -report_file $::env(REPORTS)/10_eco_antenna_check.txt]
puts "eco: $violations nets over the antenna limit on the stage's database"
if {$violations == 0} {
  exit
}

# diodes, then an incremental route of the nets that they join
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  global_route -end_incremental
  detailed_route \
    -output_drc $::env(REPORTS)/10_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  set violations [check_antennas -report_file $::env(REPORTS)/10_eco_antenna_only_$round.txt]
  puts "eco: antenna-only round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  error "eco: $violations nets still over the antenna limit after $::env(ANTENNA_ROUNDS) rounds"
}

write_db $::env(OUTPUT)
