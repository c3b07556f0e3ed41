# Scan helpers: clock domains and synchroniser first stages

# Clock source of a pin: through buffers, inverters and clock gates to a port.
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Instance paths of synchronisers, from the hierarchy of the synthesised netlist.
proc synchroniser_paths { netlist } {
  set in [open $netlist r]
  set text [read $in]
  close $in
  set modules {}
  set current ""
  foreach line [split $text "\n"] {
    if { [regexp {^module\s+(\S+)} $line -> current] } {
      dict set modules $current {}
    } elseif { $current ne "" && [regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type name] } {
      dict lappend modules $current [list $type $name]
    }
  }
  set paths {}
  set stack [list [list wfe ""]]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $modules $module] {
      lassign $child type name
      if { ![dict exists $modules $type] } {
        continue
      }
      set path [string trimleft "$prefix/[string trimleft $name \\]" /]
      # Elaboration names each instance's module after its path, as in
      # wfe_sync$wfe.u_cfg_cdc.u_toggle_sync.
      if { [lindex [split [string trimleft $type \\] \$] 0] in {wfe_sync wfe_reset_sync} } {
        lappend paths $path
      }
      lappend stack [list $type $path]
    }
  }
  return $paths
}

# First stages of the synchronisers among the named scan flops: flops of a
# synchroniser whose D is not fed by another flop of the same synchroniser.
proc synchroniser_first_stages { names } {
  set block [ord::get_db_block]
  set sync_paths {}
  foreach path [synchroniser_paths [file join $::env(RESULTS_DIR) 1_2_yosys.v]] {
    dict set sync_paths $path 1
  }
  set first_stages {}
  foreach name $names {
    set path [join [lrange [split $name /] 0 end-1] /]
    if { ![dict exists $sync_paths $path] } {
      continue
    }
    set fed_inside 0
    set net [[[$block findInst $name] findITerm D] getNet]
    for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [string first "$path/" [$driver getName]] != 0 } {
          continue
        }
        set driver_master [[$driver getMaster] getName]
        if { [string match SDFH* $driver_master] } {
          set fed_inside 1
        } elseif { [regexp {^(BUF|INV)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
      set net $next
    }
    if { !$fed_inside } {
      dict set first_stages $name 1
    }
  }
  return $first_stages
}
