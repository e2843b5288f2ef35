# Figures of the two-level nets in pin_top, for sta from the repository root

set case tests/cases/flat_parasitics
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Loading
# flat: exactly as the flat timing of the top, each level's SPEF on its own. merged: one SPEF
# whose nets run from driver to load across the block's pins, read on the same netlists.
switch -- $::env(CASE_WAY) {
    flat {
        array set ::env [list FLAT_TOP pin_top FLAT_BLOCK pin_block FLAT_INSTANCES u_block \
            FLAT_TOP_NETLIST $case/top.v FLAT_BLOCK_NETLIST $case/block.v \
            FLAT_TOP_SPEF $case/top.spef FLAT_SDC $case/case.sdc FLAT_LIBERTY $liberty \
            FLAT_CORNER slow FLAT_MODE func]
        if {![info exists ::env(FLAT_BLOCK_SPEF)] || $::env(FLAT_BLOCK_SPEF) eq ""} {
            set ::env(FLAT_BLOCK_SPEF) $case/block.spef
        }
        source signoff/scripts/flat_load.tcl
    }
    merged {
        read_liberty $liberty
        read_verilog $case/top.v
        read_verilog $case/block.v
        link_design pin_top
        read_spef $case/merged.spef
        read_sdc $case/case.sdc
    }
    default {
        puts "CASE FAIL: CASE_WAY must be flat or merged"
        exit 1
    }
}

# Driver loads
# The reduced pi model is what the delay calculator drives: its two capacitances add up to the
# load that the driver sees.
proc driver_load {from to} {
    set ::dcalc_arc [list $from $to]
    with_output_to_variable ::dcalc_text { report_dcalc -from [lindex $::dcalc_arc 0] -to [lindex $::dcalc_arc 1] -digits 6 }
    set text $::dcalc_text
    if {![regexp {A \^ -> X \^\s+Pi model C2=(\S+) Rpi=(\S+) C1=(\S+), Ceff=(\S+)} $text -> near resistance far effective]} {
        puts "CASE FAIL: no pi model for $to"
        exit 1
    }
    return [list [expr {$near + $far}] $effective]
}
set figures {}
lassign [driver_load u_drv/A u_drv/X] load effective
lappend figures drv_load $load drv_ceff $effective
lassign [driver_load u_block/u_load/A u_block/u_load/X] load effective
lappend figures blk_load $load blk_ceff $effective

# Slews and delays
proc arrival {pin edge} { get_property [get_pins $pin] arrival_max_$edge }
proc slew {pin edge} { get_property [get_pins $pin] slew_max_$edge }
foreach edge {rise fall} {
    lappend figures \
        drv_slew_$edge [slew u_drv/X $edge] \
        load_slew_$edge [slew u_block/u_load/A $edge] \
        blk_slew_$edge [slew u_block/u_load/X $edge] \
        out_slew_$edge [slew u_out/A $edge] \
        drv_delay_$edge [expr {[arrival u_drv/X $edge] - [arrival u_drv/A $edge]}] \
        in_wire_$edge [expr {[arrival u_block/u_load/A $edge] - [arrival u_drv/X $edge]}] \
        blk_delay_$edge [expr {[arrival u_block/u_load/X $edge] - [arrival u_block/u_load/A $edge]}] \
        out_wire_$edge [expr {[arrival u_out/A $edge] - [arrival u_block/u_load/X $edge]}]
}
set line "figures $::env(CASE_WAY)"
foreach {name value} $figures {
    append line [format " %s=%.6f" $name $value]
}
puts $line
