# Shared steps of the physical flow

proc read_corners {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

# An SDC object that matches nothing only draws a warning from the timer, and the
# constraint is silently lost. We read the file with its output captured and fail
# on any timer warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
  if {[llength $warnings]} {
    error "$sdc does not read cleanly:\n[join $warnings \n]"
  }
}

proc open_stage {odb {sdc ""}} {
  read_corners
  read_db $::env(RESULTS_DIR)/$odb
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A clock's arrival at a pin in one corner, with the tree built, or "" where it does not arrive
proc pin_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc buffer_masters {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
      lappend names [get_name $cell]
    }
  }
  return [lsort -unique $names]
}

# Cell count and area of a block, with buffers counted apart
proc cell_summary {} {
  set buffers [buffer_masters]
  set summary [dict create cells 0 buffers 0 flops 0 macros 0 cell_area 0.0 macro_area 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr summary macros
      dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
      continue
    }
    if {[$master getName] in $buffers} {
      dict incr summary buffers
      continue
    }
    dict incr summary cells
    dict set summary cell_area [expr {[dict get $summary cell_area] + $area}]
    if {[$master isSequential]} {
      dict incr summary flops
    }
  }
  return $summary
}

# The one instance of a macro master inside a wrapper instance
proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flip-flops that are not scan flops (clock gates and memories are not counted)
proc plain_flops {} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property [get_property $cell liberty_cell] name]
    if {![string match sg13g2_sdf* $master] && ![get_property [get_property $cell liberty_cell] is_memory]} {
      lappend found "[get_full_name $cell] ($master)"
    }
  }
  return $found
}

# Extraction for every corner
# The kit's rules are nominal only, so the slow corner takes their capacitance times 1.12 and the
# fast corner times 0.88, as sign-off does. The nominal file serves the typical corner.
# adjust_rc scales the extracted values each time, not the last adjusted ones: a second factor of
# 0.88 / 1.12 gave the fast files 0.786 times the nominal capacitance (read in the inputs of run
# clock_report_1).
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
}

proc read_corner_spefs {stem} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

# Timing on a stage's extracted parasitics with the built tree. scan_en is left free, so that the
# shift paths are timed and repaired too.
proc read_extracted_timing {stem} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  read_corner_spefs $stem
}

# Congested guides
# A global route with overflow left can mark its guides congested in the database, and the
# detailed router then refuses to start (DRT-0352). Marked guides are written again unmarked, so
# that the detailed router takes the remaining overflow, as -allow_congestion intends. In the
# session of run lane_eco_6 the router stopped on DRT-0352 with no guide marked; from the saved
# database in a new session it ran, so the antenna rounds after an ECO run in a session of their own.
proc release_congested_guides {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend guides $guide
      }
    }
    foreach guide $guides {
      set box [$guide getBox]
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr released
    }
  }
  puts "guides released from the congestion mark: $released"
}
