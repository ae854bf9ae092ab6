include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The speed grade keeps release 2.1's outline, macros and pins, so that the
# chip swaps it without a floorplan change (doc/plan.rst "1.5 GHz speed
# grade"). It starts above the 62% that sized that outline.
