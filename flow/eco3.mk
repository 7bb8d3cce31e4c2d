# carluke-cps release 1.3 flow settings

include $(dir $(abspath $(DESIGN_CONFIG)))config.mk

# Sources and constraints
# The patched source copy under the build folder holds the RTL of release 1.1 with the mends of
# eco/eco3, and the mode constraints under the names that the stage scripts read.
export PROJECT_DIR := $(BUILD_DIR)/src
