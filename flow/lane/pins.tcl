# Lane pins from the partition geometry, written to the lane's pin file

source [file join [file dirname [info script]] .. partition.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port widths from the netlist
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    set width [expr {$bit + 1}]
    if { [dict exists $buses $base] } {
      set width [expr {max([dict get $buses $base], $width)}]
    }
    dict set buses $base $width
  } else {
    dict set buses $name 0
  }
}

set sizes {}
foreach column $::wfe_columns {
  set master [[ord::get_db] findMaster [lindex $column 1]]
  dict set sizes [$master getName] [list [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}]]
}
set columns [wfe_lane_columns $sizes]

set lines {}
set placed {}
foreach pin [wfe_lane_pins [dict get $columns channels] $buses] {
  lassign $pin name layer x y
  if { [dict exists $placed $name] } {
    error "port $name placed twice"
  }
  dict set placed $name 1
  if { $layer eq "M5" } {
    set size [list $::wfe_pin_width $::wfe_pin_length]
  } else {
    set size [list $::wfe_pin_length $::wfe_pin_width]
  }
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name $layer $x $y {*}$size]
}

# every port once
foreach bterm [$block getBTerms] {
  if { ![dict exists $placed [$bterm getName]] } {
    error "port [$bterm getName] has no place in the pin file"
  }
}

set pin_file [file join $::env(RESULTS_DIR) wfe_lane.pins]
set out [open $pin_file w]
puts $out "# Compass-WFE lane pin file, written by flow/lane/pins.tcl"
puts $out [join $lines "\n"]
close $out
source $pin_file
puts "Placed [dict size $placed] lane pins from $pin_file"
