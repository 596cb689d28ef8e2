# ----------------------------------------------------------------------------
# yaffle_roc_mbist.sdc  Memory BIST mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] yaffle_roc_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs with test mode off, on the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Scan enable is a tester pin that stays low outside test mode, so the chains
# carry no functional path between the domains
set_case_analysis 0 [get_ports scan_en]

# The collar registers hold BIST_EN high at every macro for the whole March
# run, so the macros take their BIST ports and the capture rows their read
# data.
set_case_analysis 1 [get_pins u_core.u_*.u_collar.macro_bist_en*/Q]
