include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# make outline derives the derivative's outline from its first synthesis, at
# 62% starting utilization and 3:2 (doc/plan.rst "Size").
export DIE_AREA = 0 0 256.370 170.914
export CORE_AREA = 1.620 1.080 254.718 169.830

# macro pairs and pins (doc/plan.rst "8-lane derivative", widths of release
# 2.3): a west column for the ingest unit and the south-west pins, gaps of
# 3 um between pairs with 11 um at the centre for the lane-sum tree and the
# clock, and the rest of the width east of the last pair for the control
# units. The south-west pins stand at two M5 tracks.
export WEST_COLUMN = 15.6
export PAIR_GAPS = 3.0 11.0 3.0
export PIN_PITCH = 0.096

# placement: each lane is held in its column in the first global placement
# (doc/plan.rst "8-lane derivative")
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_guides.tcl
# The second pass caps the band at 66% so that the other units do not fill
# it far above the core's 54%, and both passes make room for routes where
# the router's estimate of demand reaches 80% of capacity, which left the
# fewest gcell edges over capacity in the trials of run 23.
export LANE_BAND_DENSITY = 66
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
