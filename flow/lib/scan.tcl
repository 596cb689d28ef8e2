# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap, chain stitching and scan enable tree
# ----------------------------------------------------------------------------

# Net on the core side of an input pad
proc pad_net {pad} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst == "NULL"} {
    error "no pad $pad"
  }
  set net [[$inst findITerm p2c] getNet]
  if {$net == "NULL"} {
    error "pad $pad drives no net"
  }
  return $net
}

# Replaces an instance by one of another master under the same name, place
# and connections, because swapMaster refuses masters with other pins
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  $inst rename "${name}__replaced"
  set new [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  return $new
}

# Every flop with a scan twin becomes that twin. Scan data and enable stay
# open until the chains are stitched.
proc swap_scan_flops {twins} {
  array set twin $twins
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists twin($master)]} {
      replace_master $inst [[ord::get_db] findMaster $twin($master)]
      incr count
    }
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCE] != "NULL" && [$inst findITerm SCD] != "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock domain of a flop: the net behind buffers, inverters and clock gates
# that drives its clock pin, and whether that net's rising edge clocks it.
# The gates are open in shift, so a gated register shares its root's domain.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_slgcp_* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName] - kind]} {
      break
    }
    if {[string match *inv $kind]} {
      set inverted [expr {!$inverted}]
    }
    set net [$input getNet]
  }
  if {$net == "NULL"} {
    error "flop [$inst getName] has no clock"
  }
  return [list [$net getName] [expr {$inverted ? "fall" : "rise"}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place along a serpentine of horizontal bands, top band first, so that
# neighbours in the order are neighbours on the die
proc serpentine_key {x y top band} {
  set row [expr {int(($top - $y) / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc compare_keys {a b} {
  foreach u $a v $b {
    if {$u < $v} { return -1 }
    if {$u > $v} { return 1 }
  }
  return 0
}

# Orders the flops domain by domain, each along the serpentine. The first
# stage of a synchroniser is followed by its own second stage, so that no
# chain ends on it and it feeds nothing but the next flop.
proc scan_order {flops band} {
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set band [dbu $band]
  set second_of {}
  foreach inst $flops {
    if {[string match *u_stage1* [$inst getName]]} {
      foreach sink [[[$inst findITerm Q] getNet] getITerms] {
        set other [$sink getInst]
        if {[string match *u_stage2* [$other getName]] && [[$sink getMTerm] getName] == "D"} {
          dict set second_of [$inst getName] $other
        }
      }
    }
  }
  set seconds [lmap second [dict values $second_of] {$second getName}]

  set units {}
  foreach inst $flops {
    if {[$inst getName] in $seconds} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of [$inst getName]]} {
      lappend members [dict get $second_of [$inst getName]]
    }
    lassign [inst_center $inst] x y
    lappend units [list [clock_domain $inst] [serpentine_key $x $y $top $band] $members]
  }

  # Domains in the order of their first unit along the serpentine, those
  # clocked on the falling edge first: a falling-edge flop that ends a chain
  # would leave the scan output half a shift cycle
  set units [lsort -command {apply {{a b} {compare_keys [lindex $a 1] [lindex $b 1]}}} $units]
  set domain_rank {}
  foreach unit $units {
    set domain [lindex $unit 0]
    if {![dict exists $domain_rank $domain]} {
      set rank [dict size $domain_rank]
      if {[lindex $domain 1] == "rise"} {
        incr rank 100000
      }
      dict set domain_rank $domain $rank
    }
  }
  set keyed {}
  foreach unit $units {
    lappend keyed [list [dict get $domain_rank [lindex $unit 0]] {*}[lindex $unit 1] $unit]
  }
  set order {}
  foreach entry [lsort -command {apply {{a b} {compare_keys [lrange $a 0 2] [lrange $b 0 2]}}} $keyed] {
    lappend order [lindex $entry end]
  }
  return $order
}

# Cuts the ordered units into chains whose flop counts differ by one at most,
# or two where a synchroniser pair sits on a cut
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set chain {}
  set done 0
  set index 0
  foreach unit $units {
    lappend chain $unit
    incr done [llength [lindex $unit 2]]
    if {$index < $count - 1 && $done >= round(double($total) * ($index + 1) / $count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

proc new_net {name} {
  set block [ord::get_db_block]
  set suffix 0
  set unique $name
  while {[$block findNet $unique] != "NULL"} {
    set unique ${name}_[incr suffix]
  }
  return [odb::dbNet_create $block $unique]
}

proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set suffix 0
  set unique $name
  while {[$block findInst $unique] != "NULL"} {
    set unique ${name}_[incr suffix]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $unique]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The net on a flop's output, made if the output is open
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [new_net [$inst getName]_q]
    $q connect $net
  }
  return $net
}

# A latch that is open while the launching flop's clock is low passes its
# data half a cycle late, which covers the skew between domains and edges
proc add_lockup {from to latch_master tie_master name} {
  lassign [inst_center $from] x0 y0
  lassign [inst_center $to] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set latch [new_inst $latch_master $name $x $y]
  set tie [new_inst $tie_master ${name}_tie $x $y]
  set tie_net [new_net ${name}_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  set out [new_net ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# Stitches one chain from the scan input pad's net to the readers that the
# net fed before, with lockups where the clock domain or edge changes
proc stitch_chain {index units scan_in_net latch_master tie_master report} {
  set readers {}
  foreach iterm [$scan_in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  set data $scan_in_net
  set previous {}
  set previous_domain {}
  set flops 0
  set lockups 0
  foreach unit $units {
    lassign $unit domain key members
    foreach inst $members {
      # A falling-edge flop launches half a cycle ahead of a rising-edge
      # one, which covers the skew; a lockup there, open on the launching
      # clock's low phase, would add a whole shift cycle
      set half_cycle [expr {[lindex $previous_domain 1] == "fall" && [lindex $domain 1] == "rise"}]
      if {$previous != {} && $domain != $previous_domain && !$half_cycle} {
        set data [add_lockup $previous $inst $latch_master $tie_master scan_lockup_${index}_$lockups]
        puts $report "  lockup scan_lockup_${index}_$lockups"
        incr lockups
      }
      [$inst findITerm SCD] connect $data
      puts $report "  [lindex $domain 1] [$inst getName]"
      set data [output_net $inst]
      set previous $inst
      set previous_domain $domain
      incr flops
    }
  }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $data
  }
  return [list $flops $lockups]
}

# Buffer tree from a root net to many pins, built bottom up from groups of
# neighbours along the serpentine
proc buffer_tree {root pins fanout master name} {
  set top [[[ord::get_db_block] getCoreArea] yMax]
  set level 0
  while {[llength $pins] > $fanout} {
    set keyed {}
    foreach iterm $pins {
      lassign [inst_center [$iterm getInst]] x y
      lappend keyed [list {*}[serpentine_key $x $y $top [dbu 200]] $iterm]
    }
    set keyed [lsort -command {apply {{a b} {compare_keys [lrange $a 0 1] [lrange $b 0 1]}}} $keyed]
    set next {}
    for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
      set group [lrange $keyed $first [expr {$first + $fanout - 1}]]
      set sx 0
      set sy 0
      foreach entry $group {
        lassign [inst_center [[lindex $entry end] getInst]] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      set buffer [new_inst $master ${name}_${level}_[llength $next] [expr {$sx / $count}] [expr {$sy / $count}]]
      set net [new_net ${name}_${level}_[llength $next]_out]
      [$buffer findITerm X] connect $net
      foreach entry $group {
        set iterm [lindex $entry end]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [$buffer findITerm A]
    }
    set pins $next
    incr level
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $root
  }
  return $level
}
