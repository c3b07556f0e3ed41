# Macro placement: six macros a lane, upright in one row on the south core edge

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set geometry [wfe_geometry]

# macros by lane and wrapper instance
# The lane is flattened in synthesis, so a wrapper's path joins its macro's
# name with a dot.
set found {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^u_lane([0-3])/(u_[a-z_]+)\.u_ram$} $name -> lane wrapper] } {
    error "macro $name is not a lane memory"
  }
  dict set found $lane $wrapper $inst
}

# place
set lane 0
foreach slice [dict get $geometry lanes] {
  dict for {wrapper spot} [dict get $slice macros] {
    lassign $spot x y orient
    if { ![dict exists $found $lane $wrapper] } {
      error "u_lane$lane/$wrapper.u_ram not found"
    }
    set inst [dict get $found $lane $wrapper]
    set master [lindex [lsearch -index 0 -inline $::wfe_columns $wrapper] 1]
    if { [[$inst getMaster] getName] ne $master } {
      error "[$inst getName] is [[$inst getMaster] getName], expected $master"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient
    $inst setPlacementStatus FIRM
    dict unset found $lane $wrapper
  }
  incr lane
}

dict for {lane wrappers} $found {
  if { [dict size $wrappers] > 0 } {
    error "lane $lane has unplaced memories: [dict keys $wrappers]"
  }
}

puts [format "Slices of %.2f um, channels of %.2f um, macros up to y %.2f um" \
  [dict get $geometry slice] [dict get $geometry channel] \
  [dict get $geometry macro_top]]
