# Routing and ECO settings

# Decap cells are left out of the fill, because decap added after routing can break spacing to the wires.
export ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export ECO_HOLD_MARGIN = 10

# Detailed routing takes most of the flow's time, so it runs on 14 threads, pinned so that a run
# repeats exactly.
export ROUTE_THREADS = 14

# Global routing chooses layers with wire resistance in view (flow/global_route.tcl).
export GRT_RESISTANCE_AWARE = 1

# The first pass routes whatever the timing at global route (see flow/route.tcl).
export ROUTE_ANY_TIMING = 1

# The detailed router stops after ROUTE_END_ITERATION iterations (0 lets it run to the end). In
# run route-1 it had 91,473, 46,727 and 46,468 violations after iterations 0 to 2, about ten
# minutes each, and was not converging: global routing had cleared its overflow only by detours
# through the centre band, and the supply via stacks closed M3 under every strap. With the band
# spread and the stacks narrowed, six iterations bound the stage to about an hour.
export ROUTE_END_ITERATION = 6

# The ECO stage only measures (ECO_REPAIR = 0): its repair path waits for a routed database without
# router violations, and has not run yet.
export ECO_REPAIR = 0
