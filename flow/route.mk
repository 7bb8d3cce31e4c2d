# Routing and ECO settings

# Decap cells are left out of the fill, because decap added after routing can break spacing to the wires.
export ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export ECO_HOLD_MARGIN = 10
export ECO_SETUP_MARGIN = 5

# Detailed routing takes most of the flow's time, so it runs on 14 threads, pinned so that a run
# repeats exactly.
export ROUTE_THREADS = 14

# Global routing chooses layers with wire resistance in view (flow/global_route.tcl).
export GRT_RESISTANCE_AWARE = 1

# The first pass routes whatever the timing at global route (see flow/route.tcl).
export ROUTE_ANY_TIMING = 1

# The detailed router stops after ROUTE_END_ITERATION iterations (0 lets it run to the end). In
# run route-1 it had 91,473, 46,727 and 46,468 violations after iterations 0 to 2 and was not
# converging. With the centre band spread and the supply via stacks narrowed, run route-3 stopped
# at the old bound of six iterations with 15 violations, and run route-4, the same run left to the
# end, reached none after iteration 8 (41 minutes on a shared machine).
export ROUTE_END_ITERATION = 0

# The ECO stage repairs setup at SS and hold at FF in every mode on the extracted route. Its
# detailed route can stop with DRT-1231 on a pin without access point, and then runs again with
# that cell's nets cleared, up to ECO_ROUTE_ATTEMPTS times.
export ECO_REPAIR = 1
export ECO_ROUTE_ATTEMPTS = 4
