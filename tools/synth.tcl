# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of a block with gatesyn
# ----------------------------------------------------------------------------

source flow/$::env(BLOCK)/setup.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units, then pads
# and the macros last
foreach lib $lib_files(slow) {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}

# Pads only where the RTL places them, no clock gates but the instantiated
# ones, no latches, scan flops, delay or physical cells
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*
}

# Registers pair by name with the RTL, and hold its value, not the
# complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
write_netlist $out/$design.v
