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

# The timer sees extracted wires only through a SPEF file
proc read_extraction {} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  set spef [file join $::env(STAGE_DIR) extracted_[pid].spef]
  write_spef $spef
  read_spef $spef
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
