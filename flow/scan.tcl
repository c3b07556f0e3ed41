# Scan procedures: clock domains and synchroniser first stages

# Clock source of a pin: through buffers, inverters and clock gates to a port.
# Results are kept by net, because every flop of a gated branch shares one.
set ::clock_sources {}
proc clock_source { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set name [$net getName]
  if { [dict exists $::clock_sources $name] } {
    return [dict get $::clock_sources $name]
  }
  set source ""
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set source [$bterm getName]
      }
    }
  } else {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set source [clock_source [$inst findITerm CLK]]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set source [clock_source [$inst findITerm A]]
    }
  }
  dict set ::clock_sources $name $source
  return $source
}

# Instance paths of synchronisers, from the hierarchy of the synthesised netlist.
proc synchroniser_paths { netlist } {
  set in [open $netlist r]
  set text [read $in]
  close $in
  set modules {}
  set current ""
  foreach line [split $text "\n"] {
    if { [regexp {^module\s+([^\s(]+)} $line -> current] } {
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
    # through the gates inside the synchroniser, the reset among them, and
    # through buffers that placement may have put between its stages
    set fed_inside 0
    set frontier [list [[[$block findInst $name] findITerm D] getNet]]
    for { set depth 0 } { $depth < 4 && !$fed_inside } { incr depth } {
      set next {}
      foreach net $frontier {
        if { $net == "NULL" } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver == "NULL" } {
          continue
        }
        set inst [$driver getInst]
        set inside [expr {[string first "$path/" [$inst getName]] == 0}]
        if { !$inside && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
          continue
        }
        if { $inside && [string match SDFH* [[$inst getMaster] getName]] } {
          set fed_inside 1
        } else {
          foreach iterm [$inst getITerms] {
            if { [$iterm isInputSignal] } {
              lappend next [$iterm getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if { !$fed_inside } {
      dict set first_stages $name 1
    }
  }
  return $first_stages
}
