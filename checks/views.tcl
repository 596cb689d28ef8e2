# ----------------------------------------------------------------------------
# views.tcl  Hand-off views present and readable
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl

set views   $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set modes   $::env(VIEW_MODES)
set faults  {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set files [list $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}

foreach name $files {
  set path [file join $views $name]
  if {![file isfile $path]} {
    fault "$name missing"
  } elseif {[file size $path] == 0} {
    fault "$name empty"
  } else {
    puts [format "VIEW %-24s %12d bytes" $name [file size $path]]
  }
}

proc contains {name pattern} {
  set path [file join $::views $name]
  if {![file isfile $path]} {
    return 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return [regexp -line -- $pattern $text]
}

if {![contains $design.lef "^MACRO $design\$"] || ![contains $design.lef {^END LIBRARY}]} {
  fault "$design.lef holds no whole MACRO $design"
}
if {![contains $design.v "^module $design\\M"]} {
  fault "$design.v holds no module $design"
}
foreach mode $modes {
  if {![contains ${design}_$mode.sdc {^create_clock }]} {
    fault "${design}_$mode.sdc creates no clock"
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

foreach corner $corners {
  set path [file join $views ${design}_$corner.lib]
  if {![file isfile $path]} {
    continue
  }
  if {[catch {read_liberty $path} message]} {
    fault "${design}_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    fault "${design}_$corner.lib has no cell $design"
  } else {
    set pins [llength [get_lib_pins -quiet ${design}_$corner/$design/*]]
    puts [format "LIBERTY %-6s cell %s, %d pins" $corner $design $pins]
  }
}

# ----------------------------------------------------------------------------
# SPEF on the netlist
# ----------------------------------------------------------------------------

foreach lib $lib_files(typ) {
  read_liberty $lib
}
if {[catch {read_verilog [file join $views $design.v]; link_design $design} message]} {
  fault "$design.v does not link: $message"
} else {
  foreach corner $corners {
    set path [file join $views ${design}_$corner.spef]
    if {![file isfile $path]} {
      continue
    }
    if {[catch {read_spef $path} message]} {
      fault "${design}_$corner.spef does not read: $message"
      continue
    }
    report_parasitic_annotation
  }
}

if {[llength $faults] > 0} {
  puts "CHECK views FAIL"
  exit 1
}
puts "CHECK views PASS"
