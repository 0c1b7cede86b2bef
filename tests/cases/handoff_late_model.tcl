# Timing model that asks 200 ps more setup at rmii_a_rxd[0] than the block
lassign $argv model copy
set channel [open $model]
set text [read $channel]
close $channel

# Raise both setup constraints of the pin
set start [string first {pin("rmii_a_rxd[0]")} $text]
set arc [string first "timing_type : setup_rising;" $text $start]
set end [string first "\n      \}" $text $arc]
if {$start < 0 || $arc < 0 || $end < 0} {
  error "$model has no setup arc at rmii_a_rxd\[0\]"
}
set group [string range $text $arc $end]
foreach value [regexp -all -inline {values\("[-\d.]+"\)} $group] {
  regexp {[-\d.]+} $value number
  set group [string map [list $value "values(\"[format %.5f [expr {$number + 0.2}]]\")"] $group]
}
set text [string replace $text $arc $end $group]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "Wrote $copy with 200 ps more setup at rmii_a_rxd\[0\]"
