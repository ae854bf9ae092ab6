include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The speed grade keeps release 2.1's outline, macros and pins, so that the
# chip swaps it without a floorplan change (doc/plan.rst "1.5 GHz speed
# grade"). It starts above the 62% that sized that outline.

# Clock gates in LVT, like the flops and the tree, and the ingest's beat-slot
# gates in SLVT: their enables come from the channel port and meet a gate
# clock 130 ps ahead of the mean (doc/plan.rst "1.5 GHz speed grade").
export CLOCK_GATE_FLAVOUR = L
export CLOCK_GATES_SLVT = u_ingest/beat_slot*u_icg

# placement: the tree took 26 to 36 ps from the worst groups of the
# derivative before its repair, so repair after placement aims that far
# above zero
export PLACE_SETUP_MARGIN = 30

# clock tree: repair after the tree aims 15 ps above zero, since the router
# and the extraction give back less than the estimates of placement show
export SETUP_SLACK_MARGIN = 15

# checks: release 2.1's outline, so the starting utilization is only reported
export DROP_IN_OUTLINE = 1
