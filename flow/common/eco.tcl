# Steps that the ECO rounds on a routed layout share

# Each cell's place and master, to tell later which cells the repair added, moved or resized
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc cell_changed {inst places} {
  set name [$inst getName]
  expr {![dict exists $places $name] ||
    [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Each signal net's pins, as a dict from net name to a sorted list of instance/pin names
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Legalization that moves only new and resized cells: every other placed cell is locked meanwhile.
proc legalize_changed {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [cell_changed $inst $places]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed since the snapshot (before, from net_connections), or that reach a cell
# that was added, moved or resized since places; supply nets left out
proc changed_nets {before places} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_connections] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  foreach inst [$block getInsts] {
    if {![cell_changed $inst $places]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Takes the wires off nets
proc unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Inserts a chain of cells (masters, the first nearest the net's driver) between a clock net and
# some of its pins (STA pins), at the pins' centroid; names them cell_prefix_N and their nets
# net_prefix_N from number first on. Returns the next free number.
proc insert_clock_chain {net pins masters cell_prefix net_prefix first} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]]
  set feed $net
  set number $first
  foreach master $masters {
    insert_buffer -buffer_cell $master -net $feed -load_pins $pins -location $location \
      -buffer_name ${cell_prefix}_$number -net_name ${net_prefix}_$number
    set feed [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    incr number
  }
  return $number
}

# Chains of buffers that setup repair added
# repair_timing can string dozens of rebuffer cells one after another: in the lane's second ECO it
# put 56 sg13g2_buf_1 in one chain from u_solver.u_normalize_second.result[1] to the upper_held_im
# registers, which read -3.050 ns once routed (run lane_eco_10). Chains of at least min_length
# such cells that are new since places, each driving only the next, are taken out again.
proc remove_buffer_chains {places min_length} {
  set block [ord::get_db_block]
  set buffers [buffer_masters]
  set new [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] || ![string match rebuffer* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni $buffers} continue
    dict set new [$inst getName] $inst
  }
  # Each new buffer whose single load is another new buffer links to it.
  set next [dict create]
  set has_previous [dict create]
  dict for {name inst} $new {
    set output [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && [dict exists $new $load]} {
        dict set next $name $load
        dict set has_previous $load 1
      }
    }
  }
  set removed {}
  dict for {name inst} $new {
    if {[dict exists $has_previous $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      puts "eco: a chain of [llength $chain] buffers from [lindex $chain 0] taken out"
      lappend removed {*}$chain
    }
  }
  if {[llength $removed]} {
    # Each name is an instance of the database; remove_buffers with no name strips every buffer.
    remove_buffers {*}$removed
  }
  puts "eco: [llength $removed] chained buffers taken out"
}

# The slowest buffers on a path, one size up
# One at a time, the slowest buffer on the path that path_command finds is upsized by steps (each
# master to its next size) until that path has margin to spare or limit buffers are upsized.
proc upsize_slowest_buffers {path_command steps margin limit label} {
  set upsized {}
  while {[llength $upsized] < $limit} {
    set path [lindex [{*}$path_command] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    set slowest ""
    set slowest_delay 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_name [get_lib_cells -of_objects $cell]]
        if {[dict exists $steps $master] && [get_full_name $cell] ni $upsized
            && $arrival - $previous > $slowest_delay} {
          set slowest $cell
          set slowest_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$slowest eq ""} {
      error "$label: no buffer left to upsize on the path to [get_full_name [get_property $path endpoint]]"
    }
    set master [get_name [get_lib_cells -of_objects $slowest]]
    replace_cell $slowest [lindex [get_lib_cells */[dict get $steps $master]] 0]
    lappend upsized [get_full_name $slowest]
    puts [format "%s: %s from %s to %s, %.3f ns on the path to %s" $label [get_full_name $slowest] $master \
      [dict get $steps $master] $slowest_delay [get_full_name [get_property $path endpoint]]]
  }
  puts "$label: [llength $upsized] buffers upsized"
}
