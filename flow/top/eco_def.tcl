# arf_top ECO, first part: the routed top as DEF, with its route guides and dont_touch nets
#
# The top was placed against an earlier abstract of the lane, whose obstructions the database keeps
# with the master; the sign-off command holds them to the lane's current LEF (run top_signoff_1).
# A master's obstructions cannot be replaced in the database, so the routed top goes out as DEF and
# comes back in a new session with the current LEF (flow/top/eco_lef.tcl). DEF carries neither the
# global route's guides, which the incremental route of the ECO starts from, nor the dont_touch
# marks, so both go into files of their own.

# DEF_FROM and DEF_TO name the database and the files' stem.

source flow/common/stage.tcl
set def_from [expr {[info exists ::env(DEF_FROM)] ? $::env(DEF_FROM) : "5_4_route"}]
set def_to [expr {[info exists ::env(DEF_TO)] ? $::env(DEF_TO) : "5_5_route"}]
open_stage $def_from.odb
set block [ord::get_db_block]
write_def $::env(RESULTS_DIR)/$def_to.def

set file [open $::env(RESULTS_DIR)/$def_to.guides w]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isJumper]]
    incr guides
  }
}
close $file

set file [open $::env(RESULTS_DIR)/$def_to.dont_touch w]
set marked 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file [list net [$net getName]]
    incr marked
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file [list inst [$inst getName]]
    incr marked
  }
}
close $file
puts "eco: DEF written with $guides guides and $marked dont_touch objects"

# Nets that stand within spacing of the lane's obstructions in the layout as routed, against the
# abstract that it was routed with: pin access to the lane passes the router's rules there, so the
# ECO that reads the lane's current abstract counts only nets beyond these (flow/top/eco_abstract.tcl).
source flow/common/guides.tcl
set file [open $::env(RESULTS_DIR)/$def_to.conflicts w]
foreach net [obstruction_conflicts arf_lane] {
  puts $file [$net getName]
}
close $file
