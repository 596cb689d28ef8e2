# ----------------------------------------------------------------------------
# idle_power.tcl  Power of one activity window
# ----------------------------------------------------------------------------

source flow/lib/flow.tcl
source $::env(POWER_SETUP)

set corner $::env(POWER_CORNER)
set window $::env(POWER_WINDOW)

define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(LAYOUT_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

if {$::env(POWER_PARASITICS) eq "extract"} {
  set corners [list $corner]
  read_extraction $::env(POWER_WORK)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity of the dumped signals: name, transitions per ns, duty
# ----------------------------------------------------------------------------

set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    error "unparsed activity line: $line"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $stream

proc annotate {iterm values {inverted 0}} {
  lassign $values density duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no timing pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set_power_activity -pins $pin -density $density -duty $duty
}

# ----------------------------------------------------------------------------
# Gate level: every net from its driver
# ----------------------------------------------------------------------------

# The dump holds the netlist's nets, so each net's activity goes on its
# driver pin and the timer carries it to the loads. Clock ports keep their
# clock's activity, which the timer does not let an annotation replace.
if {$::env(POWER_ACTIVITY_KIND) eq "nets"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set drivers 0
  set annotated 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port in $clock_ports} {
      continue
    }
    set driver ""
    if {$port eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
      if {$driver eq ""} {
        continue
      }
    }

    incr drivers
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    if {$port ne ""} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports [get_ports $port] -density $density -duty $duty
    } else {
      annotate $driver [dict get $activity $name]
    }
    incr annotated
  }

  puts [format "POWER %s drivers %d annotated %d" $window $drivers $annotated]
  if {[llength $missing] > 0} {
    puts "POWER nets without activity: [lrange $missing 0 19]"
  }
} else {
  # --------------------------------------------------------------------------
  # RTL: registers and the cells that the RTL names
  # --------------------------------------------------------------------------

  # Synthesis keeps each register bit's name and adds a suffix of its own; a
  # cell that the RTL instantiates keeps the name and pins of its instance.
  # The database escapes brackets in names, which the dump does not.
  set flops 0
  set mapped 0
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set q [$inst findITerm Q]
    if {$q != "NULL" && [$inst findITerm CLK] != "NULL"} {
      incr flops
      if {[regexp {^(.+)\$_[A-Za-z0-9_]+$} $name - base] && [dict exists $activity $base]} {
        annotate $q [dict get $activity $base]
        incr mapped
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set key $name.[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [dict exists $activity $key]} {
        annotate $iterm [dict get $activity $key]
        lappend roots [list $iterm [dict get $activity $key] 0]
        if {$iterm == $q} {
          incr mapped
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Clock trees
  # --------------------------------------------------------------------------

  # The timer gives every clock pin its clock's full rate, which a gated or
  # stopped branch does not have. Each tree below a cell that the RTL names
  # takes that cell's activity, through buffers and inverters.
  set tree_pins 0
  while {[llength $roots] > 0} {
    set next {}
    foreach root $roots {
      lassign $root driver values inverted
      set net [$driver getNet]
      if {$net == "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        annotate $load $values $inverted
        incr tree_pins
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master - kind]} {
          set out [[$load getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
          set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
          annotate $out $values $flip
          lappend next [list $out $values $flip]
        }
      }
    }
    set roots $next
  }

  puts [format "POWER %s flops %d mapped %d tree_pins %d" $window $flops $mapped $tree_pins]
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

report_power -corner $corner -digits 6 -format json > [file join $::env(POWER_WORK) power_$window.json]
report_power -corner $corner -digits 4
