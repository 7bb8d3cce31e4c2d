# Routing and ECO settings

# Decap cells are left out of the fill, because decap added after routing can break spacing to the wires.
export ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export ECO_HOLD_MARGIN = 10

# Detailed routing takes most of the flow's time, so it runs on 14 threads, pinned so that a run
# repeats exactly.
export ROUTE_THREADS = 14

# The first pass routes whatever the timing at global route (see flow/route.tcl).
export ROUTE_ANY_TIMING = 1
