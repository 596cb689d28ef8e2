# ----------------------------------------------------------------------------
# flow.tcl  Stage loading, saving and reporting
# ----------------------------------------------------------------------------

# Stage folders
proc stage_dir {stage} {
  return [file join $::env(BUILD_DIR) $stage]
}

proc stage_file {stage suffix} {
  return [file join [stage_dir $stage] $::design.$suffix]
}

# Libraries of every corner, then the physical views
proc read_views {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_views {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
}

# A stage starts from the database that the one before saved
proc load_stage {stage} {
  read_views
  read_db [stage_file $stage odb]
  source $::platform/setRC.tcl
}

# Capacitance of the kit's nominal extraction rules at each corner: sign-off
# takes the spread of the kit's other rule sets, maximum RC at the slow corner
# and minimum RC at the fast one
array set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Ohms of each cut layer as the technology LEF gives them. The platform's
# setRC.tcl gives the vias a tenth of that for its estimates.
proc lef_cut_resistances {} {
  set in [open [lindex $::lef_files 0]]
  set text [regsub -all -line {#.*$} [read $in] {}]
  close $in
  set found {}
  foreach {- name body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
    if {[regexp {\mTYPE\s+CUT\M} $body]
        && [regexp {\mRESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $body -> ohms]} {
      dict set found $name $ohms
    }
  }
  return $found
}

# The timer sees extracted wires only through a SPEF file. The extraction is
# taken as sign-off takes it: the cut layers' ohms of the technology LEF, the
# routed wires alone, and each corner's capacitance spread. Nets joined by
# abutment alone, those from the signal ports through the bond pads to the
# pad cells, have no wire: the extractor gives each one the pin shapes of
# the bond pad (70 um square, on six layers) and of the pad as 1.62 pF of
# wire, where sign-off counts only the pad pin's capacitance of its Liberty.
proc read_extraction {{folder ""} {keep ""}} {
  if {$folder eq ""} {
    set folder $::env(STAGE_DIR)
  }
  set tech [ord::get_db_tech]
  set held {}
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      continue
    }
    dict set held $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  dict for {name ohms} $held {
    [$tech findLayer $name] setResistance $ohms
  }

  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend wired [$net getName]
    }
  }
  set spef [file join $folder extracted_[pid].spef]
  write_spef -nets $wired $spef
  foreach corner $::corners {
    set scaled [file join $folder extracted_[pid]_$corner.spef]
    set in [open $spef]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $::rc_scale($corner)}] $unit"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $scaled
    # A hand-off view keeps the file of its one corner
    if {$keep ne ""} {
      file rename -force $scaled $keep
    } else {
      file delete $scaled
    }
  }
  file delete $spef
}

proc read_mode {mode} {
  read_sdc -echo [file join $::env(CONSTRAINTS_DIR) ${::design}_$mode.sdc]
}

proc save_stage {stage args} {
  file mkdir [stage_dir $stage]
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  if {"netlist" in $args} {
    write_verilog -remove_cells $::physical_only [stage_file $stage v]
  }
}

# Figures of a stage, one per line, for the run table
proc report_figure {name value} {
  puts [format "FIGURE %-28s %s" $name $value]
  set out [open [file join $::env(STAGE_DIR) figures.txt] a]
  puts $out "$name $value"
  close $out
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}
