# arf_top floorplan

source flow/common/stage.tcl
open_stage 1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Die
# Two lanes and the channel set the width. Two lanes, the spine and the north
# strip set the height. Both are rounded to whole sites and rows, so the
# lanes' mirrored copies stay on the track grid.
set lane_master [$db findMaster arf_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel 40.0
set spine_height 550.0
set strip_height 60.0
set site_width 0.48
set row_height 3.78

# Sizes that are already on the grid must stay put, so the rounding allows
# for floating-point error.
proc grid_up {value pitch} {
  expr {$pitch * ceil($value / $pitch - 1e-6)}
}
proc grid_down {value pitch} {
  expr {$pitch * floor($value / $pitch + 1e-6)}
}
set east_lane_x [grid_down [expr {$lane_width + $channel}] $site_width]
set upper_lane_y [grid_up [expr {$lane_height + $spine_height}] $row_height]
set die_width [grid_up [expr {$east_lane_x + $lane_width}] $site_width]
set die_height [grid_up [expr {$upper_lane_y + $lane_height + $strip_height}] $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source flow/common/tracks.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Lanes
# Each lane has its pins at the east end of its north edge, and these
# orientations turn all four clusters toward the die centre.
set lanes [lsort [lmap inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  error "expected four arf_lane instances, found: $lanes"
}
set lane_sites [list \
  [list 0 0 R0] \
  [list $east_lane_x 0 MY] \
  [list 0 $upper_lane_y MX] \
  [list $east_lane_x $upper_lane_y R180]]
foreach name $lanes site $lane_sites {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# Delay lines
# Each memory has all its pins on one long edge. Facing each other across the
# spine at one end, two memories left their 750 pins a 109 um channel, which
# the west pins' nets crossed too, and global route overflowed there (probe on
# run top_cts_1: 3,566 overflows, the worst tiles in those channels).
# Staggered, the outer one on the spine's north side and the inner one on its
# south side, they closed off the region below the outer one: it reached the
# rest of the spine on Metal2 and Metal4 only through the 20 um between the
# two memories and the 20 um beside the die edge, and global route overflowed
# at that neck (run top_rebuild_7). So the two at each end stand side by side
# on the spine's south side with their pins up, the outer one 20 um from the
# die edge and the inner one 4 um beside it, clear of the lanes' pin clusters; the
# spine's north part runs free from the west edge to the east edge. The west
# and east pins sit above the memories.
set memory RM_IHPSG13_2P_512x32_c2_bm_bist
set memory_master [$db findMaster $memory]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set edge_setback 20.0
set pin_clearance 30.0
set lane_pin_left inf
set lane_pin_right -inf
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set lane_pin_left [expr {min($lane_pin_left, [microns [$box xMin]])}]
    set lane_pin_right [expr {max($lane_pin_right, [microns [$box xMax]])}]
  }
}
# The west lanes are R0 and MX, the east lanes MY and R180, so the clusters
# mirror about the die's centre line.
# The two at each end stand 4 um apart at most, so that the rows' halo of
# 2 um round each leaves no row between them: a row there holds cells that
# reach nothing, and its rails no strap (PDN-0179 with 20 um between them).
set row_halo 2.0
set west_outer_x [grid_up $edge_setback $site_width]
set west_inner_x [grid_up [expr {$west_outer_x + $memory_width + 2 * $row_halo}] $site_width]
set east_outer_x [grid_down [expr {$die_width - $edge_setback - $memory_width}] $site_width]
set east_inner_x [grid_down [expr {$east_outer_x - 2 * $row_halo - $memory_width}] $site_width]
set west_pin_clearance [expr {$lane_pin_left - $west_inner_x - $memory_width}]
set east_pin_clearance [expr {$east_inner_x - ($east_lane_x + $lane_width - $lane_pin_left)}]
if {min($west_pin_clearance, $east_pin_clearance) < $pin_clearance} {
  error "the inner delay lines reach within $pin_clearance um of the lanes' pin clusters"
}
if {$west_inner_x - $west_outer_x - $memory_width > 2 * $row_halo + $site_width ||
    $east_outer_x - $east_inner_x - $memory_width > 2 * $row_halo + $site_width} {
  error "a row fits between the delay lines at one end"
}
set below_y [grid_up $lane_height $row_height]
set delay_sites [list \
  u_delay512 $west_outer_x $below_y MX \
  u_delay256 $west_inner_x $below_y MX \
  u_delay128 $east_inner_x $below_y MX \
  u_delay64 $east_outer_x $below_y MX]
foreach {line x y orientation} $delay_sites {
  set inst [find_macro $memory $line]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Rows
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Channels
# The channel between the upper lanes carries the configuration bus from the north strip down to
# the spine, so a hard blockage keeps every cell out of it and its nets are driven from buffers at
# both ends (flow/top/feedthrough.tcl). Left open, it drew 229 cells of the configuration hub and
# bridge (probe on the second top placement), and later the feedthrough buffers and their
# repeaters, whose pins took the tracks that the bus needs (run top_grt_6). The rows stay, since
# the detailed placer needs a row at every height. The lower channel is only kept free for global
# placement, and repair buffers may still go there.
set blockage [odb::dbBlockage_create $block [dbu $lane_width] [dbu $upper_lane_y] [dbu $east_lane_x] \
  [dbu [expr {$upper_lane_y + $lane_height}]]]
set blockage [odb::dbBlockage_create $block [dbu $lane_width] 0 [dbu $east_lane_x] [dbu $lane_height]]
$blockage setSoft

# North strip
# The AXI slave and its registers run on aclk. The aclk registers, and every
# cell whose loads are all among them or the AXI outputs, are fenced into the
# north strip. Only the crossing bus then runs down the channel, and nothing
# else fills the strip.
set strip_cells [lmap cell [all_registers -clock aclk -cells] { sta::sta_to_db_inst $cell }]
set aclk_ends [concat [all_registers -clock aclk -data_pins] \
  [get_ports {s_axi_awready s_axi_wready s_axi_b* s_axi_ar* s_axi_r* irq}]]
set registers [lmap cell [all_registers -cells] { sta::sta_to_db_inst $cell }]
set candidates [lmap cell [get_fanin -to $aclk_ends -flat -only_cells] { sta::sta_to_db_inst $cell }]
set candidates [lmap inst $candidates {
  if {$inst eq "NULL" || $inst in $registers || [[$inst getMaster] isBlock]} continue
  set inst
}]
set growing 1
while {$growing} {
  set growing 0
  foreach inst $candidates {
    if {$inst in $strip_cells} continue
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $strip_cells} {
          set inside 0
        }
      }
      foreach port [$net getBTerms] {
        if {![string match s_axi_* [$port getName]] && [$port getName] ne "irq"} {
          set inside 0
        }
      }
    }
    if {$inside} {
      lappend strip_cells $inst
      set growing 1
    }
  }
}
set strip_bottom [dbu [grid_up [expr {$upper_lane_y + $lane_height}] $row_height]]
set region [odb::dbRegion_create $block north_strip]
odb::dbBox_create $region 0 $strip_bottom [dbu $die_width] [dbu $die_height]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region north_strip]
foreach inst $strip_cells {
  $group addInst $inst
}
puts "north strip: [llength $strip_cells] cells fenced"

# Pins
# West and east pins stay within the spine above the delay lines, and the AXI pins are centred on
# the north edge above the channel.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set side_pin_bottom [expr {int(ceil($below_y + $memory_height)) + 10}]
set side_pin_top [expr {int(floor($upper_lane_y)) - 10}]
set north_left [expr {int($die_width / 2 - 600)}]
set north_right [expr {int($die_width / 2 + 600)}]
set_io_pin_constraint -region left:$side_pin_bottom-$side_pin_top -pin_names [port_names {
  clk rst_n snap_data[*] snap_first snap_valid snap_ready
  scan_en test_mode scan_in[*]}]
set_io_pin_constraint -region right:$side_pin_bottom-$side_pin_top -pin_names [port_names {
  dma_data[*] dma_index[*] dma_last dma_valid dma_ready scan_out[*]}]
set_io_pin_constraint -region top:$north_left-$north_right -pin_names [port_names {
  aclk aresetn s_axi_* irq}]
global_placement -skip_io -density 0.6
place_pins -hor_layers Metal3 -ver_layers Metal2

# Tie cells
# Yosys leaves one tie cell per value for the whole design. Each load gets
# its own once the pins and macros are placed, so that every new tie cell
# starts beside its load and never inside a lane. Those beside the AXI logic
# join its fence.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi} && [lindex [$inst getLocation] 1] >= $strip_bottom} {
    $group addInst $inst
  }
}

save_stage 2_floorplan
