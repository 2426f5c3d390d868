# ---------------------------------------------------------------------------
# bist.sdc   Memory BIST mode constraints of darter_wqf
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# BIST select
# ---------------------------------------------------------------------------

# The select register of the MBIST controller is high for a whole run and
# steers every macro pin multiplexer of the collars to the controller. Holding
# it at 1 times the March paths at speed in place of the functional ones. Its
# flop has only an inverted output, so the select value 1 is QN at 0.
set_case_analysis 0 [get_pins {u_mbist.bist_select*/QN}]

# ---------------------------------------------------------------------------
# Clocks, ports and crossings as in functional mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]
