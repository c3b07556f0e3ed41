# Block pins from the lanes' own pins, written to the pin file

source [file join [file dirname [info script]] partition.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set half [expr {$::wfe_pin_length / 2.0}]

# ORFS sources this file inside a procedure, so the state that the
# procedures below share is global.
set ::pins_placed {}
set ::pin_lines {}

proc add_pin { name layer x y } {
  if { [dict exists $::pins_placed $name] } {
    error "port $name placed twice"
  }
  if { [[ord::get_db_block] findBTerm $name] == "NULL" } {
    error "no port named $name"
  }
  dict set ::pins_placed $name 1
  if { $layer eq "M5" } {
    set size [list $::wfe_pin_width $::wfe_pin_length]
  } else {
    set size [list $::wfe_pin_length $::wfe_pin_width]
  }
  lappend ::pin_lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name $layer $x $y {*}$size]
}

# port names in bit order, one bus after the other as listed
proc bus_pins { buses } {
  set pins {}
  foreach bus $buses {
    set members {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { $name eq $bus } {
        lappend members [list -1 $name]
      } elseif { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus } {
        lappend members [list $bit $name]
      }
    }
    if { [llength $members] == 0 } {
      error "no port named $bus"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend pins [lindex $member 1]
    }
  }
  return $pins
}

# lane pin centres in lane coordinates, from the lane's abstract
set lane_master [[ord::get_db] findMaster wfe_lane]
if { $lane_master == "NULL" } {
  error "the lane's abstract (wfe_lane) is not loaded"
}
set lane_pins {}
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      dict set lane_pins [$mterm getName] [list $layer $x $y]
    }
  }
}

# North and south: each block port of lane K sits on the block's edge at
# the x of the lane pin that it feeds or that drives it, on the same layer,
# so the wire between them is one straight drop.
set lane_height $::wfe_lane_height
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign [wfe_lane_origin $lane] origin_x origin_y
  foreach port [bus_pins [list in${lane}_valid in${lane}_ready in${lane}_key \
      in${lane}_value in${lane}_index in${lane}_flags out${lane}_valid \
      out${lane}_ready out${lane}_index out${lane}_agg out${lane}_offset_value \
      out${lane}_flags]] {
    regsub "^(in|out)$lane" $port {\1} lane_pin
    if { ![dict exists $lane_pins $lane_pin] } {
      error "the lane has no pin $lane_pin for $port"
    }
    lassign [dict get $lane_pins $lane_pin] layer x y
    if { $y > $lane_height / 2.0 } {
      add_pin $port $layer [expr {$origin_x + $x}] [expr {$die_y1 - $half}]
    } else {
      add_pin $port $layer [expr {$origin_x + $x}] $half
    }
  }
}

# West and east pins stay below the lanes' top edge, which is below the
# north edge of the cut outline too, so that they keep their coordinates
# there. The clock enters nearest the channel.
set side_top [wfe_on_track [expr {[lindex [wfe_lane_origin 0] 1] + $lane_height - 3.0}]]
set west [bus_pins {clk rst_n pclk presetn psel penable pwrite paddr pwdata \
  prdata pready pslverr irq}]
set y $side_top
foreach name $west {
  add_pin $name M4 $half $y
  set y [expr {$y - $::wfe_side_pitch}]
}
if { $y < [lindex $::wfe_core 1] } {
  error "west pins do not fit at a pitch of $::wfe_side_pitch um"
}

# east: scan controls, then each chain's input and output
set east [bus_pins {scan_en test_mode}]
for { set chain 0 } { $chain < 9 } { incr chain } {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set y $side_top
foreach name $east {
  add_pin $name M4 [expr {$die_x1 - $half}] $y
  set y [expr {$y - $::wfe_side_pitch}]
}

# every port once
foreach bterm [$block getBTerms] {
  if { ![dict exists $::pins_placed [$bterm getName]] } {
    error "port [$bterm getName] has no place in the pin file"
  }
}

set pin_file [file join $::env(RESULTS_DIR) wfe.pins]
set out [open $pin_file w]
puts $out "# Compass-WFE pin file, written by flow/pins.tcl"
puts $out [join $::pin_lines "\n"]
close $out
source $pin_file
puts "Placed [dict size $::pins_placed] pins from $pin_file"
