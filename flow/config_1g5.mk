include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The speed grade keeps release 2.1's outline, macros and pins, so that the
# chip swaps it without a floorplan change (doc/plan.rst "1.5 GHz speed
# grade"). It starts above the 62% that sized that outline.

# Clock gates in LVT, like the flops and the tree, for the channel port's
# enable into the ingest's beat-slot gates (doc/plan.rst "1.5 GHz speed
# grade").
export CLOCK_GATE_FLAVOUR = L

# placement: the tree took 26 to 36 ps from the worst groups of the
# derivative before its repair, so repair after placement aims that far
# above zero
export PLACE_SETUP_MARGIN = 30
