include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# make outline derives the derivative's outline from its first synthesis, at
# 62% starting utilization and 3:2 (doc/plan.rst "Size").
export DIE_AREA = 0 0 256.370 170.914
export CORE_AREA = 1.620 1.080 254.718 169.830
