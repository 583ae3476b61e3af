source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/report.tcl

proc block_of { } {
  return [ord::get_db_block]
}

# The SLVT share is counted in cells, as the specification states it, over
# the level's own standard cells without taps, fill and decap.
set max_slvt_share 0.28

if { ![file exists $::env(CHECK_DB)] } {
  puts "utilization: FAIL: cannot run: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)

set util [utilization_figures]
set counts [cell_counts]
set cells [dict get $counts total]
if { $cells == 0 || [dict get $util free_area] == 0 } {
  puts "utilization: FAIL: cannot run: $::env(CHECK_DB) has no placed rows or cells"
  exit 1
}
set utilization [dict get $util utilization]
set slvt_share [expr { double([dict get $counts SL]) / $cells }]
set misses 0

set line [format "%s utilization %.1f %% (%.1f um2 of cells over %.1f um2 of rows), at least %.0f %%" \
  $::env(LEVEL) [expr { 100 * $utilization }] [dict get $util cell_area] [dict get $util free_area] \
  [expr { 100 * $target_utilization }]]
if { $utilization >= $target_utilization } {
  puts "utilization: PASS: $line"
} else {
  puts "utilization: FAIL: $line"
  incr misses
}

set line [format "%s SLVT %.1f %% of cells (%d of %d), at most %.0f %%" $::env(LEVEL) \
  [expr { 100 * $slvt_share }] [dict get $counts SL] $cells [expr { 100 * $max_slvt_share }]]
if { $slvt_share <= $max_slvt_share } {
  puts "slvt_share: PASS: $line"
} else {
  puts "slvt_share: FAIL: $line"
  incr misses
}
exit [expr { $misses > 0 }]
