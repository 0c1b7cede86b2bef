# Gabbro-MRP figures of port paths

# Launch and capture edges, arrival and required time of a reported path
proc path_times {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+(?:clock \S+ \((?:rise|fall) edge\)|max_delay|min_delay)\s*$} $text]
  if {[llength $edges] != 4
      || ![regexp -line {^\s+(-?[\d.]+)\s+data arrival time} $text -> arrival]
      || ![regexp -line {^\s+(-?[\d.]+)\s+data required time} $text -> required]} {
    error "unread path report:\n$text"
  }
  list [lindex $edges 1] [lindex $edges 3] $arrival $required
}

# Port that a clock enters by
# The divided clocks of the model's constraints start at clk_core as well.
proc clock_port {clock} {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      return [get_full_name $source]
    }
  }
  error "clock [get_name $clock] enters by no port"
}

# Worst figure of a port over its paths, for each clock port
# A clock to output can be taken for one transition at the port (rise or fall).
proc port_figures {port figure {transition ""}} {
  if {$figure eq "clock to output"} {
    set to [expr {$transition eq "" ? "-to" : "-${transition}_to"}]
    set ends [find_timing_paths $to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
  } else {
    set ends [find_timing_paths -from $port -path_delay [expr {$figure eq "setup" ? "max" : "min"}] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set worst [dict create]
  foreach end $ends {
    lassign [path_times $end] launch capture arrival required
    switch $figure {
      setup { set value [expr {($arrival - $launch) - ($required - $capture)}] }
      hold { set value [expr {($required - $capture) - ($arrival - $launch)}] }
      default { set value [expr {$arrival - $launch}] }
    }
    set clock [clock_port [get_property $end [expr {$figure eq "clock to output" ? "startpoint_clock" : "endpoint_clock"}]]]
    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
      dict set worst $clock $value
    }
  }
  return $worst
}
