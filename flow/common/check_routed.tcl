# Every signal net with two or more pins has a wire
#
# The detailed router reports violations only on the nets that it routes, and a net without route
# guides is left out with no message: the buffer that the second hold round put after _77023_, 19 um
# from lane 0, got no guides, and its net stayed open in a layout whose route reported 0 violations
# (run top_pins_2). This check reads a database (CHECK_ROUTED_DB) and fails on any such net.

if {![info exists ::env(CHECK_ROUTED_DB)]} {
  puts "ROUTED FAIL: CHECK_ROUTED_DB is not set"
  exit 1
}
if {![file exists $::env(CHECK_ROUTED_DB)]} {
  puts "ROUTED FAIL: no database $::env(CHECK_ROUTED_DB)"
  exit 1
}
read_db $::env(CHECK_ROUTED_DB)
set block [ord::get_db_block]
set checked 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {$checked == 0} {
  puts "ROUTED FAIL: no signal net with two pins in $::env(CHECK_ROUTED_DB)"
  exit 1
}
if {[llength $open]} {
  puts "ROUTED FAIL: [llength $open] of $checked nets have no wire: [lrange $open 0 9]"
  exit 1
}
puts "ROUTED PASS: $checked nets with two or more pins, each with a wire"
