Runs
====

Releases
--------

Each release is a commit on main. ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of that commit rebuilt the layout of the run given below
and ended ``SIGNOFF PASS``. Runs 21 and 22 are the release runs of 2.2
themselves, runs 24 and 25 those of 2.3, one for each configuration, and
runs 29 to 31 those of 3.0 and runs 32 to 34 those of 3.1, of the
4-lane block, the speed grade and the derivative.

=======  =======  ==================  ==================  =============  ====================================================
Release  Commit   Configurations      Record              Sign-off runs  Summary
=======  =======  ==================  ==================  =============  ====================================================
1.0      9aa615a  ``plumbline``       :doc:`release-1.0`  11             first release, with the hand-off views
1.1      eff978e  ``plumbline``       :doc:`release-1.1`  12             92 groups of spare cells for later metal-only fixes
1.2      e9c07d3  ``plumbline``       :doc:`eco-1.2`      13             symmetric saturation as a metal-only ECO on 1.1
2.0      cb73a49  ``plumbline``       :doc:`release-2.0`  15             one shared arithmetic unit on a smaller outline
2.1      b830840  ``plumbline``       :doc:`release-2.1`  16             power grid within the block's 2.1% share of the drop
2.2      6de2ddc  ``plumbline``,      :doc:`release-2.2`  22 and 21      the 8-lane derivative beside the 4-lane block of 2.1
                  ``plumbline_l8``
2.3      1612606  ``plumbline``,      :doc:`release-2.3`  25 and 24      the derivative's lanes in their columns, its control
                  ``plumbline_l8``                                       units at the east end
3.0      d8eed01  ``plumbline_1g5``,  :doc:`release-3.0`  29, 30, 31     the 4-lane block at 1.5 GHz as a drop-in for 2.1
                  ``plumbline``,
                  ``plumbline_l8``
3.1      e279b84  ``plumbline``,      :doc:`release-3.1`  32, 33, 34     ``wgt_tvalid`` low whenever ``rst_n`` is low, on
                  ``plumbline_1g5``,                                     new layouts of every configuration
                  ``plumbline_l8``
=======  =======  ==================  ==================  =============  ====================================================

Runs of the flow
----------------

Each row is one run of the flow. Timing is at SS with 5% OCV and the
constraints of mode ``func``. Up to placement the clocks are ideal and the
parasitics are estimated from placement, so hold is not yet meaningful.
The records below give the paths, the cause and the fix of each run that
decided something.

===  ===========  =====  ==============  ======  ======  ====  ========  ===  ==========  ========================
Run  Commit       LANES  Stage reached   WNS ps  TNS ns  Hold  Overflow  DRC  Cell area   Record
===  ===========  =====  ==============  ======  ======  ====  ========  ===  ==========  ========================
1    uncommitted  8      synthesis       n/a     n/a     n/a   n/a       n/a  15,705 um2  :doc:`first-synthesis`
2    uncommitted  8      placement       -75     -3.89   n/a   0.0995    n/a  n/a         :doc:`first-synthesis`
3    c06c42c      4      placement       -35.6   -1.22   n/a   0.0998    n/a  14,130 um2  :doc:`placement-4-lanes`
4    c2c1cba      4      placement       -89.3   -1.50   n/a   0.0998    n/a  14,180 um2  :doc:`placement-4-lanes`
5    482c11c      4      placement       +21.1   0       n/a   0.0998    n/a  13,914 um2  :doc:`placement-4-lanes`
6    eeb7ea2      4      detailed route  +17.2   0       +7.9  0         0    14,569 um2  :doc:`first-route`
7    eb1d229      4      detailed route  +14.0   0       +9.7  0         0    n/a         :doc:`full-pass`
8    c335de6      4      detailed route  +8.2    0       +7.5  0         0    14,523 um2  :doc:`full-pass`
9    49ac393      4      detailed route  +8.2    0       +7.5  0         0    14,523 um2  :doc:`full-pass`
10   bf5ca58      4      detailed route  +5.4    0       +9.1  0         0    14,681 um2  :doc:`full-pass`
11   0f0e311      4      detailed route  +11.9   0       +9.4  0         0    14,323 um2  :doc:`closure`
12   5d17164      4      detailed route  +9.8    0       +9.8  0         0    14,477 um2  :doc:`release-1.1`
13   d3e3a81      4      ECO, metal      +5.9    0       +9.8  0         0    14,476 um2  :doc:`eco-1.2`
14   33c804d      4      detailed route  +8.2    0       +7.8  0         0    14,558 um2  :doc:`eco-1.2`
15   2687d35      4      detailed route  +25.7   0       +9.5  0         0    12,520 um2  :doc:`release-2.0`
16   120e97d      4      detailed route  +34.0   0       +7.5  0         0    12,550 um2  :doc:`release-2.1`
17   uncommitted  8      clock tree      -140.9  -12.27  n/a   0.0996    n/a  16,305 um2  :doc:`layout-8-lanes`
18   uncommitted  8      floorplan       n/a     n/a     n/a   n/a       n/a  n/a         :doc:`layout-8-lanes`
19   cf5d19d      8      detailed route  +27.2   0       +9.5  1         0    16,738 um2  :doc:`layout-8-lanes`
20   3b87500      8      detailed route  +27.2   0       +9.5  1         0    16,738 um2  :doc:`layout-8-lanes`
21   6de2ddc      8      detailed route  +27.2   0       +9.5  1         0    16,738 um2  :doc:`release-2.2`
22   6de2ddc      4      detailed route  +34.0   0       +7.5  0         0    12,550 um2  :doc:`release-2.2`
23   4433321      8      detailed route  +16.9   0       +9.4  1         0    16,897 um2  :doc:`release-2.3`
24   1612606      8      detailed route  +16.9   0       +9.4  1         0    16,897 um2  :doc:`release-2.3`
25   1612606      4      detailed route  +34.0   0       +7.5  0         0    12,550 um2  :doc:`release-2.3`
26   uncommitted  4      clock tree      -14.8   -0.12   n/a   n/a       n/a  12,388 um2  :doc:`release-3.0`
27   245b3cc      4      detailed route  +27.8   0       +8.8  0         0    12,413 um2  :doc:`release-3.0`
28   163b3a5      4      detailed route  +27.8   0       +8.8  0         0    12,413 um2  :doc:`release-3.0`
29   d8eed01      4      detailed route  +27.8   0       +8.8  0         0    12,413 um2  :doc:`release-3.0`
30   d8eed01      4      detailed route  +34.0   0       +7.5  0         0    12,550 um2  :doc:`release-3.0`
31   d8eed01      8      detailed route  +16.9   0       +9.4  1         0    16,897 um2  :doc:`release-3.0`
32   e279b84      4      detailed route  +12.7   0       +9.5  1         0    12,536 um2  :doc:`release-3.1`
33   e279b84      4      detailed route  +23.0   0       +4.4  1         0    12,522 um2  :doc:`release-3.1`
34   e279b84      8      detailed route  +16.6   0       +9.9  9         0    16,589 um2  :doc:`release-3.1`
===  ===========  =====  ==============  ======  ======  ====  ========  ===  ==========  ========================

Cell area is the standard-cell area without the 18 macros (12,289 um2), from
the synthesis report for run 1 and from the placed design area for the
others.
Runs 1 and 2 were made from the RTL as it stood before its units were
committed, and are kept for the choice of LANES that they decided.
Overflow is the global placer's final overflow up to placement and the
global router's after it. Run 6 is timed with propagated clocks and
extracted parasitics, setup at SS and hold at FF.
Run 9 is the layout of the RTL freeze and of the first whole sign-off run,
and run 10 the layout of the second. Run 11 stitches the scan chains again
along the clock tree and is the layout of the release. The release run rebuilt it
from a fresh clone of 9aa615a with the same figures (:doc:`release-1.0`).
Run 12 adds the spare cells of release 1.1 and is its layout.
Run 13 is the metal-only change of release 1.2 on run 12 as rebuilt from
the RTL with the change reversed (``make eco``). Run 14 lays out the 1.2
RTL without reversing it, only to show that the base check then fails; it
is not a release.
Run 15 is the layout of release 2.0, from the RTL on every layer on its
smaller outline, without the base and the metal-only stage.
It was built three times from the same inputs, by the whole sign-off runs
on fresh clones of 922d5ee and 2687d35 and by the release run on cb73a49,
each time with the same figures (:doc:`release-2.0`).
Run 16 is the layout of release 2.1: release 2.0's netlist and outline with
the new power grid, the same files as the trial layout g2
(:doc:`release-2.1`).
Runs 17 to 19 are the 8-lane derivative ``plumbline_l8``, from its first
synthesis on its own outline. Run 17 is timed after the tree and repair,
where repair stopped on the reset bypass paths; run 18 stopped at the
floorplan, with the lanes fenced into their columns; run 19 adds the
derivative's reset bypass bound and is its first routed layout, made in a
trial folder from the settings of commit cf5d19d. Its setup and hold are
sign-off's (``--only slack,electrical,routing,clocks``), its overflow the
global router's (the detailed router left no DRC).
Run 20 is the derivative's whole sign-off run with ``--record`` on a fresh
clone of 3b87500: the same DEF as run 19 (same checksum), ``SIGNOFF PASS``.
Runs 21 and 22 are the release runs of release 2.2, ``make signoff
SIGNOFF_FLAGS=--release`` on fresh clones of 6de2ddc with an empty HOME:
run 21 of the derivative (``CONFIG=plumbline_l8``), the same DEF as runs
19 and 20, and run 22 of the 4-lane block, the same DEF as release 2.1's
(:doc:`release-2.2`).
Run 23 is the layout of release 2.3: the derivative's floorplan with the
widths of doc/plan.rst and the lanes held in their columns, chosen from the
trial placements of runs/release-2.3.rst (trial q), and its whole sign-off
run with ``--record`` on a fresh clone of 4433321. Runs 24 and 25 are the
release runs of 2.3, ``make signoff SIGNOFF_FLAGS=--release`` on fresh
clones of 1612606 with an empty HOME: run 24 of the derivative, the same
DEF as run 23, and run 25 of the 4-lane block, the same DEF as release
2.1's (:doc:`release-2.3`).
Runs 26 to 28 are the speed grade ``plumbline_1g5`` at 666.6 ps, from its
synthesis at that period on release 2.1's floorplan. Run 26 is attempt 1a,
timed after the tree by ``make path-classes`` and stopped there; its
settings were committed with attempt 1b's in 245b3cc. Run 27 is attempt
1b, judged with ``signoff run --only slack,electrical``. Run 28 is its
whole sign-off run with ``--record`` on a fresh clone of 163b3a5, the same
DEF as run 27 (8334dc8a), ``SIGNOFF PASS``. Run 29 is the release run of
3.0, ``make CONFIG=plumbline_1g5 signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of d8eed01 with an empty HOME, the same DEF again.
Run 30 is the release run of the 4-lane block on the 3.0 commit, ``make
signoff SIGNOFF_FLAGS=--release`` on a fresh clone of d8eed01 with an empty
HOME: the same DEF as release 2.1's (05fa2c3c), ``SIGNOFF PASS``. Run 31
is that of the derivative, ``make CONFIG=plumbline_l8 signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of d8eed01 with an empty HOME:
the same DEF as release 2.3's (2ce87233), ``SIGNOFF PASS``.
Runs 32 to 34 are the release runs of 3.1, ``make signoff
SIGNOFF_FLAGS=--release`` on fresh clones of e279b84 with an empty HOME, of
``plumbline``, ``plumbline_1g5`` (at 666.6 ps) and ``plumbline_l8``. Each
rebuilt the layout that ``make final`` had made on 924e972, whose figures
were recorded with ``--record`` and ``--only`` on e279b84. Run 33's setup
is at 666.6 ps.
