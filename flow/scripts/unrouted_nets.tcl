# A signal net with a driver and a load but no wire is an open that the router passed over.
# On run r19's second round the net that the RSZ-0074 restart had unwired got no guide from
# the incremental global route, and the detailed router left it without a wire.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 50 "[llength $unrouted] signal nets without a wire after detailed routing: [lrange $unrouted 0 9]"
}
