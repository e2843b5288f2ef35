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

# Pins and registers by name

proc sta_pin {iterm} {
  get_pins [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc db_pin {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: no pin $name"
  }
  return $iterm
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A register by its RTL name, without the cell suffix that synthesis appends
proc register {name} {
  if {![info exists ::register_names]} {
    set ::register_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set full [string map {\\[ [ \\] ]} [$inst getName]]
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $full -> base]} {
        dict set ::register_names $base $full
      }
    }
  }
  if {![dict exists $::register_names $name]} {
    error "eco: no register $name"
  }
  dict get $::register_names $name
}

# Useful skew on a routed layout

proc clock_report {label pins} {
  foreach pin $pins {
    puts [format "skew: %s %s at %.3f ns (slow)" $label $pin [pin_arrival [get_pins $pin] clk slow]]
  }
}

# Launch earlier: a buffer beside a clock gate drives the registers' clock pins, which then skip
# the gated branch's tree. Placed at the registers, its wire loads the gate instead (run top_eco_23).
proc tap_gate {gate_pin flops master name} {
  set gate_iterm [db_pin $gate_pin]
  set gate_net [$gate_iterm getNet]
  set clock_pins [lmap flop $flops { string cat $flop /CLK }]
  clock_report before $clock_pins
  set iterms [lmap pin $clock_pins { db_pin $pin }]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gate_net
  }
  insert_buffer -buffer_cell $master -net [get_nets [$gate_net getName]] -load_pins [get_pins $clock_pins] \
    -location [lmap value [iterm_xy $gate_iterm] { microns $value }] -buffer_name $name -net_name ${name}_net
  find_timing_paths -path_delay max
  clock_report after $clock_pins
}

# Capture later: a chain of buffers between a register's leaf net and its clock pin, for capture
# registers whose hold at fast has room for the added delay. Registers on one leaf net share a chain.
proc delay_flops {flops masters name} {
  set groups [dict create]
  foreach flop $flops {
    set net [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]]
    dict lappend groups $net $flop/CLK
  }
  set number 1
  dict for {net pins} $groups {
    clock_report before $pins
    set number [insert_clock_chain [get_nets $net] [get_pins $pins] $masters $name ${name}_net $number]
  }
  find_timing_paths -path_delay max
  foreach pins [dict values $groups] {
    clock_report after $pins
  }
}

# A buffer beside a driver takes all of its net's loads
proc buffer_beside_driver {pin master name} {
  set driver [db_pin $pin]
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    sta_pin $iterm
  }]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
    -location [lmap value [iterm_xy $driver] { microns $value }] -buffer_name $name -net_name ${name}_net
}
