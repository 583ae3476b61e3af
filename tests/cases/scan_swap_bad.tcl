read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set chains [dict create]
set handle [open $::env(SCAN_REPORT)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^chain (\d+): (.*)$} $line -> index names] } {
    dict set chains $index [split $names " "]
  }
}
close $handle

# Deliberately bad input for the scan shift check: the links into flop 100
# of chain 2 and flop 200 of chain 7 are swapped.
set first [lindex [dict get $chains 2] 100]
set second [lindex [dict get $chains 7] 200]
set first_pin [[$block findInst $first] findITerm SI]
set second_pin [[$block findInst $second] findITerm SI]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
write_db $::env(BAD_DB)

# scan_in[2] now runs through the first 100 flops of chain 2 into the tail
# of chain 7, and scan_in[7] through the first 200 of chain 7 into the tail
# of chain 2, longer than the simulation shifts.
set length_2 [llength [dict get $chains 2]]
set length_7 [llength [dict get $chains 7]]
set handle [open $::env(BAD_EXPECTED) w]
puts $handle "scan_shift: chain 7: scan_out repeats scan_in\[2\] after [expr { 100 + $length_7 - 200 }] flops, the scan report gives $length_7"
puts $handle "scan_shift: chain 2: scan_out never repeats scan_in"
puts $handle "scan_shift: FAIL: slice: 10 of 12 chains"
close $handle
