# SCAN
# The layout holds no scan commands, so flops are swapped and stitched through the database. The kit's
# SDFH twins have only QN, so every chain inverts at each stage.

proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_L"
}

# Swaps each plain flop for its scan twin in place, under the same name and nets. SE goes to scan_en, and SI
# stays open until the chains are stitched by location.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_en
    incr swapped
  }
  return $swapped
}

# Functional domain of each scan flop, by the clock that reaches it in functional mode.
proc scan_domains {} {
  set domains {}
  foreach clock {core_clk mem_clk apb_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domains [$inst getName] [string map {_clk {}} $clock]
      }
    }
  }
  return $domains
}

# First stages of synchronizers, found by timing: every scan flop that captures data launched by another
# functional clock. The synchronizers' first stages reset synchronously, so logic stands between them and the
# other domain. The FIFOs' read registers are found too, which only narrows the choice of a chain's last flop.
proc first_stages {domains} {
  set clocks {core_clk mem_clk apb_clk}
  set found {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $paths {
        set inst [sta::sta_to_db_inst [get_cells -quiet -of_objects [get_property $path endpoint]]]
        if {$inst ne "NULL" && [dict exists $domains [$inst getName]]} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return $found
}

# Orders instances in a serpentine of horizontal bands, from north to south.
proc serpentine {names band} {
  set block [ord::get_db_block]
  set keyed {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {-int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain never ends on a synchronizer's first stage: such a flop swaps places with the latest one that is not.
proc safe_end {chain stages} {
  if {![dict exists $stages [lindex $chain end]]} {
    return $chain
  }
  for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
    if {![dict exists $stages [lindex $chain $k]]} {
      set last [lindex $chain end]
      lset chain end [lindex $chain $k]
      lset chain $k $last
      return $chain
    }
  }
  error "scan: a chain holds only synchronizer stages"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Splits the flops of each domain into chains by location, the core chains first and the mem chains last.
# The APB flops join the last core chain behind a lockup latch clocked by that chain's clock.
proc stitch_scan_chains {count mem_chains report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domains [scan_domains]
  set stages [first_stages $domains]
  set members [dict create core {} mem {} apb {}]
  dict for {name domain} $domains {
    dict lappend members $domain $name
  }
  set core_chains [expr {$count - $mem_chains}]
  if {$mem_chains < 1 || $core_chains < 1} {
    error "scan: $count chains cannot hold $mem_chains mem chains and a core chain"
  }
  set band [expr {[[$block getCoreArea] dy] / 24}]

  set chains {}
  foreach {domain parts} [list core $core_chains mem $mem_chains] {
    set ordered [serpentine [dict get $members $domain] $band]
    set size [expr {int(ceil([llength $ordered] / double($parts)))}]
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
      lappend chains [list $domain [lrange $ordered $start [expr {$start + $size - 1}]]]
    }
  }
  set chain_domains [lmap chain $chains { lindex $chain 0 }]
  if {$chain_domains ne [concat [lrepeat $core_chains core] [lrepeat $mem_chains mem]]} {
    error "scan: chains came out as $chain_domains, not $core_chains core and $mem_chains mem"
  }

  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set latch [$db findMaster DLLx1_ASAP7_75t_L]
  set lines {}
  set index 0
  foreach chain $chains {
    lassign $chain domain flops
    set segments [list $domain $flops]
    if {$index == $core_chains - 1 && [llength [dict get $members apb]]} {
      lappend segments apb [serpentine [dict get $members apb] $band]
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    set position 0
    foreach {segment_domain segment} $segments {
      if {$position > 0} {
        set first [$block findInst [lindex $segment 0]]
        set last_flop [$block findInst $last_name]
        set lockup [odb::dbInst_create $block $latch "scan_lockup_$index"]
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
        [$lockup findITerm Q] connect $previous
        lassign [$last_flop getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        lappend lines [join [list $index $position lockup [$lockup getName] latch] "\t"]
        incr position
      }
      set segment [safe_end $segment $stages]
      foreach name $segment {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        lappend lines [join [list $index $position $segment_domain $name flop] "\t"]
        set last_name $name
        incr position
      }
    }

    # The RTL ties each scan output low through a port buffer, which now takes the chain's last stage.
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out_$index"]
      $scan_out connect $out_net
    }
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      }
      set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
      [$driver findITerm Y] connect $out_net
      lassign [[$block findInst $last_name] getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    incr index
  }

  set file [open $report w]
  puts $file [join {chain position domain instance kind} "\t"]
  puts $file [join $lines "\n"]
  close $file
  return $index
}

# RESTITCH BY CLOCK TREE
# Once the trees stand, each chain is laid again in the depth-first order of its domain's tree, nearest
# neighbour first within each branch. Consecutive flops then mostly share a leaf buffer, so a shift hop
# sees almost no skew and needs no hold cell. Chain count, domains and the APB segment behind its lockup
# stay as the first stitch made them.

proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
    if {[regexp {^ICG} [$master getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return ""
}

proc clock_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set parent [clock_parent_net $net]
    if {$parent eq "" || $parent eq "NULL"} {
      return $net
    }
    set net $parent
  }
  error "scan: no root above clock net [$net getName]"
}

proc instance_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour order of instances from a start point; returns {ordered last_point}.
proc nearest_order {insts start} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[instance_xy $inst]]
  }
  lassign $start x y
  set ordered {}
  while {[llength $points]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] inst x y
    lappend ordered $inst
    set points [lreplace $points $best $best]
  }
  return [list $ordered [list $x $y]]
}

# Appends the flops below net to the order, depth first; returns the last point visited.
proc tree_walk {net point order_name} {
  upvar #0 $order_name order
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DLL)} $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      lappend branches $inst
    }
  }
  lassign [nearest_order $flops $point] ordered point
  foreach inst $ordered {
    dict set order [$inst getName] [dict size $order]
  }
  lassign [nearest_order $branches $point] ordered point
  foreach inst $ordered {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set point [tree_walk [$iterm getNet] $point $order_name]
      }
    }
  }
  return $point
}

proc restitch_by_clock_tree {chains_in report} {
  set block [ord::get_db_block]

  # The first stitch: members by chain and domain, and the lockups.
  set file [open $chains_in]
  gets $file
  set members {}
  set chain_domain {}
  set chain_input {}
  set lockups {}
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position domain name kind
    if {$kind eq "latch"} {
      dict set lockups $chain $name
      continue
    }
    if {![dict exists $chain_domain $chain]} {
      dict set chain_domain $chain $domain
      dict set chain_input $chain [[[$block findInst $name] findITerm SI] getNet]
    }
    dict lappend members $domain $name
  }
  close $file

  # Tree order of every flop, from the root of each domain's tree.
  set ::scan_tree_order {}
  set roots {}
  dict for {domain names} $members {
    set net [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
    set root [clock_root_net $net]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
      tree_walk $root {0 0} ::scan_tree_order
    }
  }
  set ranked {}
  dict for {domain names} $members {
    set keyed {}
    foreach name $names {
      if {![dict exists $::scan_tree_order $name]} {
        error "scan: $name is not below the tree of its domain"
      }
      lappend keyed [list [dict get $::scan_tree_order $name] $name]
    }
    dict set ranked $domain [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  }

  # The same number of chains per domain, cut from the tree order.
  set chains_of {}
  dict for {chain domain} $chain_domain {
    dict lappend chains_of $domain $chain
  }
  set stages [first_stages [scan_domains]]
  set plan {}
  dict for {domain chains} $chains_of {
    set ordered [dict get $ranked $domain]
    set size [expr {int(ceil([llength $ordered] / double([llength $chains])))}]
    set start 0
    foreach chain [lsort -integer $chains] {
      dict set plan $chain [list $domain [lrange $ordered $start [expr {$start + $size - 1}]]]
      incr start $size
    }
  }

  # Rewire each chain: SI from the previous stage, the lockup ahead of the APB segment, the port buffer last.
  set lines {}
  dict for {chain entry} $plan {
    lassign $entry domain flops
    set segments [list $domain $flops]
    if {[dict exists $lockups $chain]} {
      lappend segments apb [dict get $ranked apb]
    }
    set previous [dict get $chain_input $chain]
    set position 0
    foreach {segment_domain segment} $segments {
      if {$position > 0} {
        set lockup [$block findInst [dict get $lockups $chain]]
        set last_flop [$block findInst $last_name]
        [$lockup findITerm CLK] disconnect
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$lockup findITerm D] disconnect
        [$lockup findITerm D] connect $previous
        lassign [$last_flop getLocation] x y
        $lockup setLocation $x $y
        set previous [[$lockup findITerm Q] getNet]
        lappend lines [join [list $chain $position lockup [$lockup getName] latch] "\t"]
        incr position
      }
      set segment [safe_end $segment $stages]
      foreach name $segment {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
        lappend lines [join [list $chain $position $segment_domain $name flop] "\t"]
        set last_name $name
        incr position
      }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Repair may have sized the port buffer into an inverter or another gate; the port then gets a new
    # buffer, so that the chain keeps the polarity that the chain file gives.
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
          }
        }
      }
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_port_buffer_$chain"]
      [$driver findITerm Y] connect $out_net
      lassign [[$block findInst $last_name] getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  }

  # Buffers that fed only scan inputs of the first stitch now drive nothing.
  set removed 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set file [open $report w]
  puts $file [join {chain position domain instance kind} "\t"]
  puts $file [join $lines "\n"]
  close $file
  return $removed
}
