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
  set stack [list [list $::env(DESIGN_NAME) ""]]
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

# Serpentine through columns of flops, east to west or west to east.
proc serpentine { names location westward } {
  set columns {}
  foreach name $names {
    lassign [dict get $location $name] x y
    dict lappend columns [expr {int(floor($x / 10.0))}] [list $name $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if { !$up } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set up [expr {!$up}]
  }
  return $order
}

# The clock gate (or port) that drives a flop's clock pin before the tree
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Serpentine through 10 um tiles of flops, in which the flops of one clock
# branch follow each other. Each branch gets its own part of the tree, and
# a hop between branches carries their skew: in lane-8, 3,073 of the 3,210
# hold buffers on scan hops sat on hops between branches. A tile starts with
# the branch that the tile before it ended on.
proc branch_serpentine { names location branch westward } {
  set tiles {}
  foreach name $names {
    lassign [dict get $location $name] x y
    set column [expr {int(floor($x / 10.0))}]
    set row [expr {int(floor($y / 10.0))}]
    dict lappend tiles $column [list $name $y [dict get $branch $name] $row]
  }
  set keys [lsort -integer [dict keys $tiles]]
  if { $westward } {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  set last ""
  foreach key $keys {
    set rows {}
    foreach entry [dict get $tiles $key] {
      dict lappend rows [lindex $entry 3] $entry
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if { !$up } {
      set row_keys [lreverse $row_keys]
    }
    foreach row $row_keys {
      set entries [lsort -real -index 1 [dict get $rows $row]]
      if { !$up } {
        set entries [lreverse $entries]
      }
      set groups {}
      foreach entry $entries {
        dict lappend groups [lindex $entry 2] [lindex $entry 0]
      }
      set group_names [dict keys $groups]
      set first [lsearch -exact $group_names $last]
      if { $first > 0 } {
        set group_names [linsert [lreplace $group_names $first $first] 0 $last]
      }
      foreach group $group_names {
        lappend order {*}[dict get $groups $group]
        set last $group
      }
    }
    set up [expr {!$up}]
  }
  return $order
}

proc loop_order { names location {branch {}} } {
  set ys {}
  foreach name $names {
    lappend ys [lindex [dict get $location $name] 1]
  }
  set ys [lsort -real $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach name $names {
    if { [lindex [dict get $location $name] 1] >= $median } {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  if { [dict size $branch] } {
    return [concat [branch_serpentine $north $location $branch 1] \
      [branch_serpentine $south $location $branch 0]]
  }
  return [concat [serpentine $north $location 1] [serpentine $south $location 0]]
}

# A chain that ends on a synchroniser's first stage would put that stage on a
# port, so the last other flop of the chain moves to its end.
proc chain_ends { chains first_stages } {
  dict for {chain order} $chains {
    set index [expr {[llength $order] - 1}]
    while { $index >= 0 && [dict exists $first_stages [lindex $order $index]] } {
      incr index -1
    }
    if { $index < 0 } {
      error "chain $chain holds only synchroniser first stages"
    }
    set last [lindex $order $index]
    dict set chains $chain [concat [lreplace $order $index $index] [list $last]]
  }
  return $chains
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # past the port buffer, where the flow has put one
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] &&
         [[$iterm getMTerm] getName] eq "A" && [[$inst findITerm Y] getNet] != "NULL" } {
      return [[$inst findITerm Y] getNet]
    }
  }

  # The flow buffers only the ports that had loads before stitching, and a
  # scan input had none, so it gets its buffer here.
  return [port_buffer $net $name input]
}

# A buffer of the port buffers' own size, placed at the port. An input port
# drives it and it drives a new net, which is returned. For an output port it
# drives the port from the given net.
proc port_buffer { port_net name direction { inner "NULL" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  regsub {\[(\d+)\]} $name {_\1} tag
  set inst [odb::dbInst_create $block $master "${tag}_buffer"]
  if { $direction eq "input" } {
    set inner [odb::dbNet_create $block "${tag}_buffered"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $port_net
  }
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

# The master of the flow's own port buffers, read from an input port. The
# flow sources the stitch inside a procedure, so the name is kept global for
# port_buffer.
proc port_buffer_master { port } {
  set ::scan_port_buffer ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
      set ::scan_port_buffer [$master getName]
    }
  }
  if { $::scan_port_buffer eq "" } {
    error "$port has no port buffer to copy"
  }
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads goes, with its buffer or tie cell and what only
# that cell needed.
proc remove_dead_driver { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver $iterm
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Each chain from scan_in[N] through its flops to scan_out[N], listed in the
# chain file. The ports are named by chain_ports, a dict of chain to
# {scan_in scan_out} port names.
proc read_chain_orders { path } {
  set orders {}
  set channel [open $path]
  set chain ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+) length (\d+) } $line -> chain length] } {
      dict set orders $chain {}
      dict set lengths $chain $length
    } elseif { [regexp {^  (\S+)$} $line -> name] && $chain ne "" } {
      dict lappend orders $chain $name
    } elseif { [string trim $line] ne "" } {
      close $channel
      error "$path: unread line: $line"
    }
  }
  close $channel
  dict for {chain order} $orders {
    if { [llength $order] != [dict get $lengths $chain] } {
      error "$path: chain $chain lists [llength $order] flops, not [dict get $lengths $chain]"
    }
  }
  return $orders
}

proc stitch_chains { chains chain_ports } {
  set block [ord::get_db_block]
  set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
  dict for {chain order} $chains {
    lassign [dict get $chain_ports $chain] in_port out_port
    set previous [port_net $in_port]
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # scan_out is tied low in the RTL, and the port buffer behind it goes too.
    # The chain's last flop then drives a new port buffer.
    set bterm [$block findBTerm $out_port]
    set old_net [$bterm getNet]
    $bterm disconnect
    remove_dead_driver $old_net
    regsub {\[(\d+)\]} $out_port {_\1} tag
    set out_net [odb::dbNet_create $block $tag]
    $bterm connect $out_net
    port_buffer $out_net $out_port output $previous

    puts $chain_file "chain $chain length [llength $order] in $in_port out $out_port"
    foreach name $order {
      puts $chain_file "  $name"
    }
    puts "Scan stitch: chain $chain, [llength $order] flops"
  }
  close $chain_file
}
