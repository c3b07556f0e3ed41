# Lane macros: six upright in one row on the lane's south core edge

source [file join [file dirname [info script]] .. partition.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sizes {}
foreach column $::wfe_columns {
  set master [[ord::get_db] findMaster [lindex $column 1]]
  dict set sizes [$master getName] [list [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}]]
}
set columns [wfe_lane_columns $sizes]

# The lane is flattened in synthesis, so a wrapper's path joins its macro's
# name with a dot.
set found {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {^(u_[a-z_]+)\.u_ram$} $name -> wrapper] } {
    error "macro $name is not a lane memory"
  }
  dict set found $wrapper $inst
}

dict for {wrapper spot} [dict get $columns macros] {
  lassign $spot x y orient
  if { ![dict exists $found $wrapper] } {
    error "$wrapper.u_ram not found"
  }
  set inst [dict get $found $wrapper]
  set master [lindex [lsearch -index 0 -inline $::wfe_columns $wrapper] 1]
  if { [[$inst getMaster] getName] ne $master } {
    error "[$inst getName] is [[$inst getMaster] getName], expected $master"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  dict unset found $wrapper
}
if { [dict size $found] > 0 } {
  error "unplaced memories: [dict keys $found]"
}

puts [format "Lane channels of %.2f um, macros up to y %.2f um" \
  [dict get $columns channel] [dict get $columns macro_top]]
