# SCAN
export SYNC_FIRST_STAGE = */meta_q*

# PLACEMENT
export PLACE_DENSITY = 0.70

# CLOCK TREE
# 1 hangs the ungated subtrees on the gates' tree above the gates
# (flow/clock_rehang.tcl). Measured at global route from one placement
# (runs/tree-levers.rst), it took the hold buffers from 4,344 to 3,415 by
# itself and from 1,725 to 1,659 beside the scan order, but it makes the
# late port registers later: cand-1 missed the specification's port-register
# window at sign-off (42.1 ps at TT against 40.69). It is off.
export CLOCK_REHANG = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
