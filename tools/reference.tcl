# ----------------------------------------------------------------------------
# reference.tcl  RTL reference for the equivalence check
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
set out $::env(CHECK_DIR)
set_thread_count $::env(THREADS)

foreach lib $lib_files(slow) {
  read_liberty $lib
}

# The scan outputs carry the chains in the layout, which the RTL lacks
read_rtl -top $design {*}$::env(RTL_FILES)
remove_ports {scan_out*}
link_design
write_reference -findings $out/findings.txt $out/ref.v

set list [open $out/libs.txt w]
puts $list [join $lib_files(slow) \n]
close $list
