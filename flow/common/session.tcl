# Settings and corners of the one-corner timing sessions (lane pins, views, flat timing)

proc setting {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

# session_label names the script on its failure line
proc give_up {message} {
  puts "$::session_label FAIL: $message"
  exit 1
}

# The corner and mode that two environment variables name, with what each corner reads: the side
# that it judges, the Liberty corners of the standard cells and the memories, and its SPEF suffix
proc session_corner {corner_variable mode_variable corners} {
  set known {
    slow {side max stdcell_corner slow_1p08V_125C sram_corner slow_1p08V_125C spef_suffix _slow}
    fast {side min stdcell_corner fast_1p32V_m40C sram_corner fast_1p32V_m55C spef_suffix _fast}
    typical {side max stdcell_corner typ_1p20V_25C sram_corner typ_1p20V_25C spef_suffix {}}
  }
  set corner [setting $corner_variable ""]
  set mode [setting $mode_variable ""]
  if {$corner ni $corners} {
    give_up "$corner_variable must be [join $corners { or }], not '$corner'"
  }
  if {$mode ni {func shift}} {
    give_up "$mode_variable must be func or shift, not '$mode'"
  }
  return [dict merge [dict get $known $corner] [dict create corner $corner mode $mode]]
}
