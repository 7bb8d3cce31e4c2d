# carluke-cps release 2.0 flow settings, 950 MHz

include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

# Sources and constraints
# The patched source copy under the build folder holds the RTL of release 1.1 with the patches of
# eco/g950, and the 950 MHz constraints under the names that the stage scripts read.
export PROJECT_DIR := $(BUILD_DIR)/src

# Placement and the repair after the tree
# At 1,052 ps the repair must reach every violating endpoint. On the placed trial, a repair of a
# fifth of them left -97.8 ps at SS, and a repair of all of them with a 10 ps margin reached
# +5.8 ps for 0.1% more area (runs/g950.rst, Placed trial).
export REPAIR_TNS_PERCENT = 100
export SETUP_SLACK_MARGIN = 10

# Timing ECO: port register clocks (flow/g950_port_clocks.tcl)
# A port register more than PORT_CLOCK_EARLY ps ahead of its clock's mean on the route's extraction
# gets BUFx2 ahead of its clock pin, each counted as PORT_CLOCK_STEP ps at SS. The own clock check
# allows 30 ps; the 10 ps left cover the change from the route's extraction to the final one.
export PORT_CLOCK_EARLY = 20
export PORT_CLOCK_STEP = 17
