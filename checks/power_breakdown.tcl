# ----------------------------------------------------------------------------
# power_breakdown.tcl  Power of one window by cell and unit
# ----------------------------------------------------------------------------

source checks/idle_power.tcl

set scene [sta::find_corner $corner]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Kind and unit of each cell
# ----------------------------------------------------------------------------

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match RM_* $master]} {
    return macro
  }
  if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} {
    return pad
  }
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    return fill
  }
  if {[regexp {^sg13g2_(s?df|dll)} $master]} {
    return register
  }
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return logic
}

# A cell of the RTL's hierarchy belongs to its module and the first name
# below it, lanes merged (u_column.queue_data, u_hitbuf.u_collar). A cell
# that synthesis or the layout named takes the unit of the cells that its
# outputs drive, over as many passes as the longest unnamed chain.
set unit [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.(u_[a-z_]+)[0-9]*\.([A-Za-z0-9_]+)} $name -> module part]} {
    dict set unit $name $module.$part
  } elseif {[string match u_pad_* $name]} {
    dict set unit $name pads
  } else {
    lappend unnamed $inst
  }
}

set pass 0
while {[llength $unnamed] > 0} {
  incr pass
  set left {}
  set found {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {[$load isInputSignal] && [dict exists $unit $load_name]} {
          dict incr votes [dict get $unit $load_name]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        dict incr votes ports
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found [$inst getName] $best
  }
  if {[llength $found] == 0} {
    break
  }
  dict for {name module} $found {
    dict set unit $name $module
  }
  set unnamed $left
}
puts "BREAKDOWN unit passes $pass, cells without a unit [llength $unnamed]"
foreach inst $unnamed {
  dict set unit [$inst getName] none
}

# ----------------------------------------------------------------------------
# Power of every cell, then of the registers with their outputs held
# ----------------------------------------------------------------------------

# With every register pin but the clock held, a register's internal power is
# that of its clock pin alone. Every net has its own annotation, so the held
# pins change nothing elsewhere in the second pass.
set rows {}
set registers {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "fill"} {
    continue
  }
  set name [$inst getName]
  set power [sta::instance_power [sta::find_instance $name] $scene]
  set output ""
  if {$kind eq "register"} {
    lappend registers $inst
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      set output [[$q getNet] getName]
    }
  }
  dict set rows $name [list $kind [dict get $unit $name] [[$inst getMaster] getName] \
                         {*}[lrange $power 0 2] $output]
}

foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ne "CLK"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set_power_activity -pins $pin -density 0 -duty 0
    }
  }
}
set clock_pins [dict create]
foreach inst $registers {
  set name [$inst getName]
  dict set clock_pins $name [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
}

set out [open [file join $::env(POWER_WORK) cells_$window.tsv] w]
puts $out [join {cell kind unit master internal switching leakage held_internal output_net} "\t"]
dict for {name row} $rows {
  set held [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : 0}]
  puts $out [join [list [string map {\\ {}} $name] {*}[lrange $row 0 5] $held \
                     [string map {\\ {}} [lindex $row 6]]] "\t"]
}
close $out
puts "BREAKDOWN cells [dict size $rows] registers [llength $registers]"
