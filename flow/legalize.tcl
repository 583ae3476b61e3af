# REPAIR WITH A WIDER LEGALIZATION
# The slice's syndrome SRAMs stand flush with the core's north and south
# edges and are 33 um wide, so a buffer that a repair drops over one can lie
# farther from a row than the legalizer's search of 500 sites and 100 rows.
# In run 22 the route stage's repair_design stopped so with DPL-0036 on
# wire10521, at (4.86, 129.06) um above the north syndrome SRAM, which a
# search of 2,000 sites placed at (37.53, 128.79). The cells are then
# legalized with that search and the repair runs again, up to five times.
set wide_displacement {2000 400}

proc with_wide_legalization { command } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { uplevel 1 $command } message] } {
      return
    }
    if { ![string match "*DPL-0036*" $message] || $attempt >= 5 } {
      error $message
    }
    puts "repair stopped with DPL-0036 (attempt $attempt): legalized with a wider search, repairing again"
    detailed_placement -max_displacement $::wide_displacement
  }
}
