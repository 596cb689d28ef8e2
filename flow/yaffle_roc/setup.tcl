# ----------------------------------------------------------------------------
# setup.tcl  Yaffle-ROC design, views and corners
# ----------------------------------------------------------------------------

set design    yaffle_roc
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Physical views
set lef_files [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $sram_kit/lef/$master.lef
}

# Timing views, slow corner first
set corners {slow fast}
set lib_files(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set lib_files(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend lib_files(slow) $sram_kit/lib/${master}_slow_1p08V_125C.lib
  lappend lib_files(fast) $sram_kit/lib/${master}_fast_1p32V_m55C.lib
  lappend lib_files(typ) $sram_kit/lib/${master}_typ_1p20V_25C.lib
}

# Layouts of the cells, for the GDS merge
set gds_files [list \
  $platform/gds/sg13g2_stdcell.gds \
  $platform/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend gds_files $sram_kit/gds/$master.gds
}

# Routing layers
set signal_layers  Metal1-Metal5
set min_route      Metal2
set max_route      Metal5
set site           CoreSite

# Scan twins of the plain flops, and the lockup latch
array set scan_twin {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set lockup_master  sg13g2_dllrq_1

# Cells that placement and repair leave alone: pads, clock gates that the
# RTL does not name, latches, and cells with their own metal or no logic
set dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*
}

# Cells without logic, left out of netlists
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}
