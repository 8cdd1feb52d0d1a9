# -----------------------------------------------------------------------------
# ilkn_top_eco.tcl : settings of the LANE_AHEAD ECO on the top
# -----------------------------------------------------------------------------
# Read after flow/ilkn_top.tcl, whose settings stand otherwise.

set results build/ilkn_top_eco

# The released repair stages run again on the ECO. Their margins are set
# below the released slack in the flow's own timing (setup +5.2 ps, hold
# +15.1 ps), so that only paths that the ECO made worse are repaired and no
# released path is worked again.
set eco_setup_margin 0
set eco_hold_margin  10

# The new logic is first sized on placement parasitics with every released
# cell held, to a margin that covers the extraction that follows
set eco_patch_setup_margin 30

# A new pin joins a buffered leaf at a net whose released paths keep this
# much setup slack, so that the reset tree's path into quad 3 (+18.9 ps) is
# never loaded
set eco_leaf_slack 100

# Released paths that the router's detours made slower are brought back to
# the release's worst setup slack in the flow's timing (+5.2 ps) by
# threshold swaps alone
set eco_swap_setup_margin 5
