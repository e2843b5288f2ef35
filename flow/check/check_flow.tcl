# Flow checks on the placed lane, one session per mode

source flow/common/stage.tcl
source flow/check/judge.tcl
set sdc $::env(CHECK_SDC)

read_corners
read_db $::env(RESULTS_DIR)/4_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints
set failed [catch {read_constraints $sdc} message]
judge [expr {!$failed}] "constraints" [expr {$failed ? $message : "$sdc reads without a warning"}]
estimate_parasitics -placement

# Unconstrained endpoints
# Scan inputs stay open until the chains are stitched, so those alone are listed apart.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set output [utl::redirectStringEnd]
set open_scan 0
set unconstrained {}
foreach line [split $output \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [regexp {/SC[DE]$} $name] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
    incr open_scan
  } else {
    lappend unconstrained $name
  }
}
judge [expr {[llength $unconstrained] == 0}] "unconstrained endpoints" \
  "[llength $unconstrained] [lrange $unconstrained 0 9] (and $open_scan scan inputs left for stitching)"

# Clocks, loops and generated clocks
foreach flag {-no_clock -multiple_clock -loops -generated_clocks} {
  utl::teeStringBegin
  check_setup -verbose $flag
  set output [string trim [utl::teeStringEnd]]
  judge [expr {$output eq ""}] "check_setup $flag" [expr {$output eq "" ? "clean" : $output}]
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} continue
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  judge [expr {$inside && $fixed && [llength $overlaps] == 0}] "macro [$inst getName]" \
    "inside core $inside, fixed $fixed, overlaps {$overlaps}"
}
set failed [catch {check_placement -verbose} message]
judge [expr {!$failed}] "check_placement" [expr {$failed ? $message : "legal"}]

# Supplies
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  judge [expr {!$failed}] "supply $net" [expr {$failed ? $message : "every shape and pin connected"}]
}

verdict "flow checks in [file tail $sdc]"
