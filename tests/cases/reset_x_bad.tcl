read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set net [[$block findBTerm match_valid] getNet]
set flop "NULL"
for { set depth 0 } { $depth < 8 && $flop == "NULL" } { incr depth } {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    error "match_valid has no driving flop"
  }
  if { [string match SDFH* [[$driver getMaster] getName]] } {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if { $flop == "NULL" } {
  error "no flop found behind match_valid"
}
# Deliberately bad input for the reset check: the flop behind match_valid
# loses its reset, its D taking its own QN.
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "reset removed from [$flop getName]"
write_db $::env(BAD_DB)
