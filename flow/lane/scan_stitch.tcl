# arf_lane scan chain stitching

source flow/common/stage.tcl
open_stage 4_place.odb
set_dont_use $::env(DONT_USE_CELLS)

# The functional constraints hold scan_en low, which hides its net from repair and the shift paths
# from hold repair, so every back-end stage frees it again.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set chain_count 8

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
  }
}
puts "scan flops: [llength $flops]"

# Chain order
# The flops are taken row by row from the north, alternately westward and eastward, so no link
# ever crosses a memory (a link over one detours around it in routing). Each chain takes whole
# pairs of rows, so it starts and ends at the east side, which is nearest the scan pins.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows {}
foreach flop $flops {
  lassign $flop inst x y
  dict lappend rows [expr {int(floor($y / $row_height))}] $flop
}
set pairs {}
set westward 1
set pair {}
foreach row [lsort -integer -decreasing [dict keys $rows]] {
  set sweep [lsort -real -index 1 [dict get $rows $row]]
  if {$westward} {
    set sweep [lreverse $sweep]
  }
  foreach flop $sweep {
    lappend pair [lindex $flop 0]
  }
  if {!$westward} {
    lappend pairs $pair
    set pair {}
  }
  set westward [expr {!$westward}]
}
if {[llength $pair]} {
  lappend pairs $pair
}

set chains {}
set order {}
set taken 0
foreach pair $pairs {
  set goal [expr {double([llength $chains] + 1) * [llength $flops] / $chain_count}]
  if {[llength $chains] < $chain_count - 1 && [llength $order] && \
      abs($taken + [llength $pair] - $goal) > abs($taken - $goal)} {
    lappend chains $order
    set order {}
  }
  lappend order {*}$pair
  incr taken [llength $pair]
}
lappend chains $order

# Synchronizer stages off the chain ends
# A chain that ends on the reset synchronizer's first stage fails the crossing checks, so we move
# either stage two places inward wherever it lands on an end.
proc synchronizer_stage {inst} {
  return [string match u_reset_sync.* [$inst getName]]
}
for {set c 0} {$c < $chain_count} {incr c} {
  set order [lindex $chains $c]
  while {[synchronizer_stage [lindex $order 0]]} {
    set order [linsert [lrange $order 1 end] 2 [lindex $order 0]]
  }
  while {[synchronizer_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-2 [lindex $order end]]
  }
  lset chains $c $order
}

# Port buffers
# The scan ports are constant in the functional netlist (the outputs on tie cells, the inputs
# unread), so the placement stage gave them no buffers.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [dbu 6.0]}]]
}

set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [odb::dbNet_create $block scan_en_buffered]
set scan_enable_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer]
[$scan_enable_buffer findITerm A] connect [$scan_enable_port getNet]
[$scan_enable_buffer findITerm X] connect $scan_enable_net
$scan_enable_buffer setLocation {*}[port_location $scan_enable_port]
$scan_enable_buffer setPlacementStatus PLACED

# Stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set order [lindex $chains $c]

  set input_port [$block findBTerm "scan_in\[$c\]"]
  set input_net [odb::dbNet_create $block "scan_in_buffered\[$c\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
  [$input_buffer findITerm A] connect [$input_port getNet]
  [$input_buffer findITerm X] connect $input_net
  $input_buffer setLocation {*}[port_location $input_port]
  $input_buffer setPlacementStatus PLACED

  set previous $input_net
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  set output_port [$block findBTerm "scan_out\[$c\]"]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$c\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $output_net
  $output_buffer setLocation {*}[port_location $output_port]
  $output_buffer setPlacementStatus PLACED

  puts $chain_file "chain $c scan_in\[$c\] scan_out\[$c\] [llength $order]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file

# Every scan flop must now shift
set open_flops 0
foreach flop $flops {
  set inst [lindex $flop 0]
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_flops
    }
  }
}
if {$open_flops} {
  error "$open_flops scan pins left open"
}
global_connect

# Electrical repair
# The scan enable fans out to every flop and the chain ends run to the pins, so both need buffering.
# test_mode is freed for this repair too, because its net to the clock gates was left unbuffered
# under the functional case analysis.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
save_stage 5_1_scan

# Reports
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/5_1_scan.rpt
foreach order $chains {
  set wire 0.0
  set longest 0.0
  lassign [[lindex $order 0] getLocation] last_x last_y
  foreach inst $order {
    lassign [$inst getLocation] x y
    set link [microns [expr {abs($x - $last_x) + abs($y - $last_y)}]]
    set wire [expr {$wire + $link}]
    set longest [expr {max($longest, $link)}]
    lassign [list $x $y] last_x last_y
  }
  puts [format "chain %d: %d flops, %.0f um between flops, longest link %.0f um" \
    [lsearch -exact $chains $order] [llength $order] $wire $longest]
}
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
