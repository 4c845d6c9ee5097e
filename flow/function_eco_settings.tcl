# Functional ECO settings for scone_kdt

# Start database
# The recovered layout of release 2.0 (commit c99e0fc), as that commit's own flow rebuilds it.
# The flow is deterministic, so the rebuilt database must match this digest byte for byte.
set eco_start_sha256 4cd28577bab8836a96e9e57db291ea60178bf1056c1f4f68d9a8a04f3c365189

# Margins, in ps
# Setup is repaired up to the start's own worst slack in the flow (11.1 ps), so paths that the new
# loads slow down get their margin back. The new registers' endpoints get the flow's hold margin
# plus the optimism that the flow's hold at FF showed against sign-off's on release 2.0 (5.0 ps),
# given as extra hold uncertainty at their clock pins on top of the constraints' 8 ps. New cells
# go to RVT where every path through them keeps the recovery's margins.
set eco_setup_margin 11
set eco_hold_uncertainty 8
set eco_hold_optimism 5
set eco_setup_uncertainty 27
set eco_rvt_setup_margin 15
set eco_rvt_hold_margin 5

# Rounds of placing each new cell at the mean place of its neighbours
set eco_place_rounds 6
