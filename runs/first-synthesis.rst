First synthesis and the choice of LANES
=======================================

The full RTL was synthesized at 8 lanes (run 1) with registers kept, at the
SS corner with LVT and SLVT cells. It gave 108,019 cells and 27,994 um2
including the macros, against the plan's 87,000. The lanes and their update
adders matched the plan, but the sequencer (16,600 cells with its
reciprocal unit), the scalar unit (18,200) and the output unit (12,600) came
to about three times the plan's 15,000. Their wide multipliers (the 16 x 37
quadratic form, the 56 x 17 and 32 x 16 products of the power balancing, the
16 x 32 output scaling) and the parallel rescale of 32 components account
for most of it.

A synthesis at 4 lanes gave 83,478 cells. The plan sets LANES to the
accepted value nearest 85,000 placed instances, which is 4.

============================  =========  =========
Figure                        8 lanes    4 lanes
============================  =========  =========
synthesized cells             108,019    83,478
registers                     22,001     17,344
worst set in the workload     17,101     29,389
============================  =========  =========

The cost is the length of a weight set. The limits file bounds
``bench_weightset_cycles`` at 20,000, which the requirements set for 8
lanes, while they accept about 36,000 at 4 lanes. The item stands in
signoff/pending with that reason.

The first placement at 8 lanes (run 2) ended at -75 ps and -3.89 ns. Its
worst paths ran from ``wgt_tready`` through the output unit's logic to its
half pointer and cycle counter, against the rule that a port register sits
beside its pin. The lane band was 64.7% full against 61.9% over all rows,
after the soft blockages were limited to the eight pin channels (with all
sixteen gaps blocked the band reached 73.4%).
