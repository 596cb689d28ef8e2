# ----------------------------------------------------------------------------
# yaffle_roc.toml  Sign-off configuration of the Yaffle-ROC die
# ----------------------------------------------------------------------------

include = "signoff/yaffle_roc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/yaffle_roc/synth/yaffle_roc.v"
def   = "build/yaffle_roc/final/yaffle_roc.def"
gds   = "build/yaffle_roc/final/yaffle_roc.gds"

# ----------------------------------------------------------------------------
# Platform: the kit's cells with the pad and bond-pad views
# ----------------------------------------------------------------------------

# The pad ring's cells and the bond pads are not in the kit's default lists,
# so the layout checks read them from the flow platform's copies.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# ----------------------------------------------------------------------------
# Corners: the pad library joins each locked corner
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/yaffle_roc_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/yaffle_roc_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yaffle_roc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit characterises its SRAMs' fast view at -55 C only, so that view
# stands in at the fast corner of -40 C.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves open
# ----------------------------------------------------------------------------

# Test inputs, static in the functional modes
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func", "mbist"]
input_ns  = [2.0, 2.0]

# Status on the scan outputs, valid by the next clk edge
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.0]

# Tester timing in shift: inputs 5 ns after the edge, strobe 5 ns before
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [5.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Board load on the output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_olink_*/pad", "u_pad_fe_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the module flex loads every output with 10 pF, above the 2.1 pF (16 mA) and 2.6 pF (30 mA) limits of the pad views, whose tables reach 15 pF and 30 pF"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["train_pre", "train_start", "train_end"]
reason = "train timing pins, asynchronous to every clock, into u_pulse_ctrl.u_sync_train"

[[crossing]]
scheme = "other"
from   = ["rst_n", "spi_cs_n", "u_core.u_regs.spi_hold"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "mbist"]
reason = "SPI port reset, asserted at once by rst_n or chip select and released by chip select without a synchroniser, because spi_sclk runs only during an access; the core's spi_hold keeps it in reset for 512 core cycles after the core reset; the release is timed as recovery against spi_sclk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_regs.link_reset"]
modes  = ["func", "mbist"]
reason = "die reset and LINK_RESET bits, released through u_rst_core and u_rst_link0 to u_rst_link3"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_rx*.wptr_gray", "u_core.u_link_rx*.frames_gray", "u_core.u_link_rx*.discard_ack", "u_core.u_link_rx*.link_ready"]
reason = "Gray write pointers and frame counts, discard acknowledge and ready flag from the link sides"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hit_reader.rptr_gray", "u_core.u_hit_reader.discard_req"]
reason = "Gray read pointers and discard requests to the link sides"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_hit_reader.discard_frames"]
reason = "frame count of a discard request, held while discard_req stands; the link side takes it one cycle after its synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_rx*.discard_kept"]
reason = "answer of a discard request, set before discard_ack rises and held while it stands; the reader takes it with its synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.spi_req", "u_core.u_regs.spi_ack"]
reason = "request and acknowledge levels of the SPI handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.spi_write", "u_core.u_spi_slave.spi_addr", "u_core.u_spi_slave.spi_wdata"]
reason = "access fields held while spi_req stands; the core takes them after its synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.spi_rdata", "u_core.u_regs.spi_status"]
reason = "answer held while spi_ack stands; the SPI port takes it after its synchronised acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flops and stitches four chains from scan_in to scan_out"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain crosses clock domains or edges"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The main rules, the extra rules and the density rules after fill. The
# extra rules hold the width and spacing rules of the fill shapes.
[decks]
density     = true
extra_rules = true
