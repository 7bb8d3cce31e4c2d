# Routing and ECO settings

# Decap cells are left out of the fill, because decap added after routing can break spacing to the wires.
export ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export ECO_HOLD_MARGIN = 10

# Detailed routing takes most of the flow's time, so it runs on 14 threads, pinned so that a run
# repeats exactly.
export ROUTE_THREADS = 14

# The first pass routes whatever the timing at global route (see flow/route.tcl).
export ROUTE_ANY_TIMING = 1

# The first pass stops the detailed router after three iterations. In run route-1 it had
# 91,473, 46,727 and 46,468 violations after iterations 0 to 2 and was not converging, because
# global routing had cleared its overflow only by detours through the congested centre band.
# A routed database with violations is not worth an ECO, so the ECO stage only measures it.
export ROUTE_END_ITERATION = 3
export ECO_REPAIR = 0
