# ----------------------------------------------------------------------------
# yaffle_roc_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] yaffle_roc_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode off, so every domain runs on its own clock and the reset
# synchronisers are in use
set_case_analysis 0 [get_ports test_mode]

# Scan enable is a tester pin that stays low outside test mode, so the chains
# carry no functional path between the domains
set_case_analysis 0 [get_ports scan_en]

# The collar registers drive BIST_EN at every macro and select the functional
# read data for the capture rows. They stay low outside a BIST run.
set_case_analysis 0 [get_pins u_core.u_*.u_collar.macro_bist_en*/Q]
