# Pass and fail lines for the check scripts

set ::failures {}

proc judge {passed item detail} {
  if {$passed} {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    lappend ::failures $item
  }
}

proc verdict {what} {
  if {[llength $::failures]} {
    error "$what failed: [join $::failures {; }]"
  }
  puts "$what passed"
}
