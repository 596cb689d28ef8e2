# ----------------------------------------------------------------------------
# floorplan_check.tcl  Floorplan and scan targets of a placed design
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/lib/macro.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

read_physical_views
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
} else {
  set def_file [stage_file $::env(STAGE) def]
}
read_def $def_file
set block [ord::get_db_block]

# Boxes as {x0 y0 x1 y1} in database units, where touching edges do not
# overlap
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

set failures 0
proc judge {name value pass {target ""}} {
  puts [format "CHECK %-30s %-14s %-6s %s" $name $value [expr {$pass ? "pass" : "FAIL"}] $target]
  if {!$pass} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Utilization counts the standard cells of the synthesized netlist, each
# flop at its scan twin's area, and the macros, over the core
set cell_area 0.0
set netlist [open [stage_file synth v]]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+\S+\s*\(} $line - name]} {
    if {[info exists scan_twin($name)]} {
      set name $scan_twin($name)
    }
    set master [[ord::get_db] findMaster $name]
    if {$master != "NULL" && [$master isCore]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set placed_area [expr {$placed_area + $area}]
  }
}
# Outline frozen with the RTL of release 1.1 (ACC_COUNT 12): the smallest
# square core on the site and row grid that held that netlist at 52%
set frozen_core_width  2679.36
set frozen_core_height 2680.02
set frozen_die         3403.00
set target_utilization 52.0
set row_height  3.78
set die_box [$block getDieArea]
set die_width [um [$die_box dx]]
set die_height [um [$die_box dy]]
judge core_width_um [format %.2f $core_width] [expr {abs($core_width - $frozen_core_width) < 0.01}] \
  "frozen $frozen_core_width"
judge core_height_um [format %.2f $core_height] [expr {abs($core_height - $frozen_core_height) < 0.01}] \
  "frozen $frozen_core_height"
judge die_um [format "%.2f x %.2f" $die_width $die_height] \
  [expr {abs($die_width - $frozen_die) < 0.01 && abs($die_height - $frozen_die) < 0.01}] "frozen $frozen_die"
judge core_square_um [format %.2f [expr {abs($core_width - $core_height)}]] \
  [expr {abs($core_width - $core_height) < $row_height}] "under one row"

# Release 1.2 keeps the outline of release 1.1, whose cells it must fit at
# no more than 52%; fewer cells leave the utilization lower
set used [expr {$cell_area + $macro_area}]
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
judge utilization_pct [format %.2f $utilization] [expr {$utilization <= $target_utilization}] \
  [format "at most %.1f on the release 1.1 outline" $target_utilization]
set placed [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]
judge placed_utilization_pct [format %.2f $placed] 1 "shown only"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

judge macro_count [llength $macros] [expr {[llength $macros] == 10}] 10
set pin_halo 10
set side_halo 40
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge "orient $name" $orient [expr {$orient in {R0 MX}}] "R0 or MX"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  judge "inside_core $name" $inside $inside
  judge "on_grid $name" $grid $grid "0.005 um"

  set overlaps 0
  foreach other $macros {
    if {$other != $inst && [overlap [box_of $box] [box_of [$other getBBox]]]} {
      incr overlaps
    }
  }
  judge "overlaps $name" $overlaps [expr {$overlaps == 0}] 0

  # Pins lie on the bottom edge of the master, so on the bottom in R0 and
  # on top in MX
  set halo [$inst getHalo]
  if {$halo == "NULL"} {
    judge "halo $name" none 0 "10 pin edge, 40 others"
    continue
  }
  set below [um [$halo yMin]]
  set above [um [$halo yMax]]
  if {$orient == "MX"} {
    lassign [list $above $below] below above
  }
  set sides [format "%.0f/%.0f/%.0f/%.0f" [um [$halo xMin]] $below [um [$halo xMax]] $above]
  judge "halo $name" $sides [expr {$sides == "$side_halo/$pin_halo/$side_halo/$side_halo"}] \
    "pin edge $pin_halo, others $side_halo"
}

# No standard cell inside a macro's keep-out
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo != "NULL"} {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set cell [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $keepout $cell]} {
      incr intruders
    }
  }
}
judge cells_in_keepouts $intruders [expr {$intruders == 0}] 0

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
judge soft_blockages $soft [expr {$soft >= 4}] "one a lane mouth"

# Lanes: each hit buffer stands above its class memory, pin edges facing
foreach lane {0 1 2 3} {
  set hit [[find_macro u_hitbuf$lane] getBBox]
  set class [[find_macro u_classmem$lane] getBBox]
  set channel [expr {[um [$hit yMin]] - [um [$class yMax]]}]
  set facing [expr {[[find_macro u_hitbuf$lane] getOrient] == "R0" && \
                    [[find_macro u_classmem$lane] getOrient] == "MX"}]
  judge "lane${lane}_channel_um" [format %.1f $channel] \
    [expr {$facing && $channel >= 80.0 && $channel <= 100.0}] "pins facing, about 90"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc pad_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Sides by interface
set interface_sides {
  {link0_* link1_*}                                  west
  {link2_* link3_*}                                  south
  {olink_* fe_*}                                     east
  {clk rst_n train_* spi_* test_mode scan_en scan_*} north
}
set misplaced 0
foreach {patterns side} $interface_sides {
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match u_pad_$pattern [$inst getName]] && [pad_side $inst] != $side} {
        puts "  [$inst getName] on the [pad_side $inst] side"
        incr misplaced
      }
    }
  }
}
judge signal_pads_off_side $misplaced [expr {$misplaced == 0}] 0

# Supply pads: two core pairs a side, two I/O pairs north and east, one
# west and south
foreach {kind side count} {
  vdd north 2 vdd east 2 vdd south 2 vdd west 2
  vss north 2 vss east 2 vss south 2 vss west 2
  iovdd north 2 iovdd east 2 iovdd south 1 iovdd west 1
  iovss north 2 iovss east 2 iovss south 1 iovss west 1
} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match u_pad_${kind}_* [$inst getName]] && [pad_side $inst] == $side} {
      incr found
    }
  }
  judge "pads_${kind}_$side" $found [expr {$found == $count}] $count
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows each chain from its scan input pad through scan data pins and
# lockup latches
set on_chains 0
set lengths {}
foreach index {0 1 2 3} {
  set net [pad_net u_pad_scan_in_$index]
  set flops 0
  set last {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin == "SCD" || ($pin == "D" && [[$inst getMaster] getName] == $lockup_master)} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[$inst findITerm SCD] != "NULL"} {
      incr flops
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      break
    }
  }
  lappend lengths $flops
  incr on_chains $flops
  judge chain${index}_flops $flops [expr {$flops > 0}]
  set ends_on_first [expr {$last != {} && [string match *u_stage1* [$last getName]]}]
  judge chain${index}_end [expr {$last == {} ? "none" : "flop"}] [expr {$last != {} && !$ends_on_first}] \
    "not a synchroniser's first stage"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge chain_length_spread $spread [expr {$spread <= 2}] "2 at most"
set scan_total [llength [scan_flops]]
judge flops_on_chains "$on_chains/$scan_total" [expr {$on_chains == $scan_total && $scan_total > 0}] "all"

# ----------------------------------------------------------------------------
# Supplies and routing layers
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
judge open_supply_pins $open_supplies [expr {$open_supplies == 0}] 0
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
  judge "grid_connected $net" $connected $connected "every shape and pin"
}

# Signals on Metal1 to Metal5, supply wires on the grid's layers alone
set high_signals 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire == "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in {0 1 2 3} && [[$decoder getLayer] getRoutingLevel] > 5} {
      incr high_signals
    }
  }
}
judge signal_shapes_above_metal5 $high_signals [expr {$high_signals == 0}] 0
judge flow_top_signal_layer $max_route [expr {$max_route == "Metal5"}] Metal5
set grid_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[[$shape getTechLayer] getType] == "ROUTING" && $layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
set grid_layers [lsort $grid_layers]
judge grid_layers [join $grid_layers ,] \
  [expr {[llength $grid_layers] > 0 && [llength [lsearch -all -inline -not -regexp $grid_layers {^(Metal1|Metal5|TopMetal1|TopMetal2)$}]] == 0}] \
  "Metal1, Metal5, TopMetal1, TopMetal2"

puts "CHECK failures $failures"
exit [expr {$failures > 0}]
