# arf_top ECO, second part: the routed top again, with the lane's current LEF
#
# The DEF of flow/top/eco_def.tcl comes back with the technology, the cells, the delay-line memory
# and the lane's current abstract, and gets its guides, dont_touch marks and supply connection
# rules back. Extraction follows
# in the same session, after the database is saved, since it drops the router's patches. LEF_FROM
# names the DEF and its files' stem, LEF_TO the database.

source flow/common/stage.tcl
source flow/top/supply.tcl
set lef_from [expr {[info exists ::env(LEF_FROM)] ? $::env(LEF_FROM) : "5_5_route"}]
set lef_to [expr {[info exists ::env(LEF_TO)] ? $::env(LEF_TO) : "5_5_lef"}]
read_corners
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$lef_from.def
set block [ord::get_db_block]
top_supply_connections
global_connect
set tech [[ord::get_db] getTech]

set file [open $::env(RESULTS_DIR)/$lef_from.guides]
set guides 0
while {[gets $file line] >= 0} {
  lassign $line name layer via_layer x1 y1 x2 y2 to_term jumper
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: guide for a net that the DEF does not have: $name"
  }
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr guides
}
close $file

set file [open $::env(RESULTS_DIR)/$lef_from.dont_touch]
set marked 0
while {[gets $file line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    error "eco: dont_touch $kind that the DEF does not have: $name"
  }
  $object setDoNotTouch 1
  incr marked
}
close $file
puts "eco: $guides guides and $marked dont_touch objects restored"

read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
save_stage $lef_to
extract_corners $lef_to
