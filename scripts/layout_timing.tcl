# Gabbro-MRP layout timing session
source flow/kit.tcl

set layout $::env(CHECK_LAYOUT)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "extract"} {
  set parasitics $::env(CHECK_SPEF_DIR)/$corner.spef
}
set extra_sdc [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
set_thread_count 1

proc stop {message} {
  puts "FAIL session $::mode $::corner: $message"
  exit 1
}

# Find the corner's views
# The SRAMs ship their fast view at -55 C, and it is paired with the cells' -40 C view.
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  stop "no corner named $corner"
}
lassign [dict get $views $corner] cell_view macro_view
set libraries [list $cell_dir/lib/sg13g2_stdcell_$cell_view.lib]
foreach master $sram_masters {
  lappend libraries $sram_dir/lib/${master}_$macro_view.lib
}
set sdc_files [list constraints/$mode.sdc {*}$extra_sdc]
foreach file [concat $libraries [list $layout] $sdc_files] {
  if {![file exists $file]} {
    stop "$file does not exist"
  }
}

# Read the layout
puts "Session $mode $corner: $layout"
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $layout

# Count the routed signal and clock nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Read the parasitics
# Flat names may hold a slash, so the SPEF's own divider is used while it is read.
if {$parasitics eq "estimate"} {
  if {$routed > 0} {
    stop "$layout has $routed routed nets, so its parasitics must be extracted, not estimated"
  }
  source flow/parasitics.tcl
  set parasitics_note "estimated from placement (calibrated wire RC of flow/parasitics.tcl)"
} else {
  if {![file exists $parasitics]} {
    stop "no parasitics at $parasitics"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
  sta::set_path_divider $divider
  read_spef $parasitics
  sta::set_path_divider /
  set parasitics_note "extracted, $parasitics"
}
puts "Parasitics: $parasitics_note"

# Record clock-path slew limits as the SDC sets them
# A limit on clocks without -data_path also binds their clock paths.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $flags || "-data_path" ni $flags} {
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[string match *_p_Clock $object]} {
        dict set ::clock_slew_limits [get_name $object] [lindex $values 0]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the constraints with the tree built
set ::clock_tree_built 1
foreach file $sdc_files {
  puts "Reading $file"
  uplevel #0 [list source $file]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
