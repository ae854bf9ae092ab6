Plumbline-PRC design specification
===================================

Plumbline-PRC computes the multicast precoding weights of one 16-beam
precoding cluster. It keeps an exponentially averaged 16x16 complex
covariance for each of 32 multicast groups. On each schedule command it finds
the dominant eigenvector of every scheduled group by the power method, forms
the coupling gains between the scheduled groups, balances their powers for
max-min fairness and streams the scaled weight vectors to the beamforming
network. The block is one flat level, ``plumbline``, hardened in ASAP7 at
1.35 GHz with 18 SRAM macros.

The ports, the register map and the ordering rules seen from outside are
given in :doc:`interface`. This document gives the arithmetic, the
architecture, the budgets, the floorplan and the clocking. The reference
model (``model/plumbline.py``) implements the arithmetic below and is
bit-exact with the RTL.

Parameters
----------

=================  ==========  ==================================================
Name               Value       Meaning
=================  ==========  ==================================================
``LANES``          4           complex MAC lanes (4 to 8 accepted); must divide 16
``GROUPS``         32          covariances held
``ELEMENTS``       16          antenna elements of the cluster
``MAX_SCHEDULED``  16          groups in one weight set
``NPM_MAX``        8           largest number of power-method steps
``NS_MAX``         8           largest number of power-balancing iterations
=================  ==========  ==================================================

Number formats
--------------

All arithmetic is on two's complement or unsigned integers. The notation
below is used throughout.

* ``x >> s`` is an arithmetic shift right (floor division by 2^s).
* ``rne(x, s)`` is x / 2^s rounded to the nearest integer, with ties to the
  even integer. ``rne(x, 0)`` is x.
* ``sat16(x)`` clamps x to [-32768, 32767], and ``sym16(x)`` clamps x to
  [-32767, 32767]. ``satu(x, n)`` clamps x to [0, 2^n - 1].
* ``lead(x)`` is the position of the most significant one of an unsigned
  x > 0 (floor of log2 x).

A channel element and a weight element are complex Q1.15 values: 16-bit
signed I and Q, value = word / 2^15.

The covariance of group g is held in block floating point. Each entry
R[r][c] has a 16-bit signed I and Q mantissa M, and the group has one shared
exponent x_g in 0 to 16. The value of the entry is
M x 2^(x_g) x 2^-30, so that an exact product of two Q1.15 elements
(2^-30 units) needs x_g = 0, and the largest such product (2^31 units) fits
at x_g = 16.

The total power P and the noise power N of a command are unsigned Q0.16
(value = word / 2^16). A group's power p_i is unsigned Q0.16 as well, and
the powers of a set always sum to at most P. The noise power is in the same
scale as a received power, G_ij x p_j, with G in covariance units.

Rank-1 update
-------------

A report h (16 complex elements) for group g is applied with the forgetting
factor k (0 to 15, latched from the register file when the pass starts) as
R' = R - R/2^k + h h^H / 2^k. Every entry is computed from the exact
product

  p_I = h_r.I x h_c.I + h_r.Q x h_c.Q

  p_Q = h_r.Q x h_c.I - h_r.I x h_c.Q

which is h_r conj(h_c) in 2^-30 units (34-bit signed).

The exponent moves by at most one step per pass, decided before the pass
from two flags that the group's previous pass left:

* ``big``: some mantissa written by that pass had \|M\| >= 2^14 (I or Q),
  that is M >= 16384 or M <= -16384.
* ``small``: every mantissa written by that pass had -8192 < M < 8192.

The step d is +1 if ``big`` and x_g < 16, -1 if ``small``, not ``big`` and
x_g > 0, and 0 otherwise. The new exponent is x' = x_g + d.
Below x_g = 16 a pass can therefore write values up to twice the largest
that the group's previous pass wrote without saturating, and a larger rise in
report power saturates the covariance until the exponent has caught up, one
step a pass.

For a group that is not empty, each mantissa (I and Q alike) becomes

  M' = sym16(rne(M x (2^k - 1) x 2^(x_g) + p, k + x'))

that is, the exact value of R - R/2^k + hh^H/2^k rounded once, at the new
exponent. For an empty group (see below) the memory's read data are ignored,
x' = 16 - k, and

  M' = sym16(rne(p, 16))

The clamp is symmetric, and the update never writes -32768. Since
rne(-x, s) = -rne(x, s), the mirror entries R[r][c] and R[c][r] stay exact
conjugates at full scale as well, and every covariance is exactly Hermitian.

The flags ``big`` and ``small`` are recomputed over all 512 mantissas that
the pass writes, and stored with x' for the group's next pass. The diagonal
entries have p_Q = 0, so their Q mantissas stay 0.

Empty flags
~~~~~~~~~~~

Each group has an empty flag in flops, set by the core reset and cleared by
the group's first completed pass. The exponent and both flags of an empty
group are don't-care. An empty group is never read: neither power-up contents
nor a reset in the middle of a pass can reach a result. A core reset in the
middle of a pass leaves that group empty.

Power method
------------

Each scheduled group that is not empty is taken through power steps in set
order. A step forms y = R v for the operand vector v: for each row r,

  y_r = sum over c of R[r][c] x v_c

with exact complex products in 40-bit I and Q sums that saturate at
[-2^39, 2^39 - 1] (16 products of 16-bit operands never reach that bound).

Rescale
~~~~~~~

The step then finds one power-of-two scale for all 32 components. For each
component y, m = y XOR (y >> 39) (its ones' complement magnitude); the OR of
all 32 values of m is W. If W = 0, the step result is zero. Otherwise
L = lead(W), s = L - 14, and each component becomes

  v = y >> s            for s >= 0

  v = y x 2^(-s)        for s < 0

so that every new component lies in [-2^15, 2^15 - 1] and the largest
magnitude is at least 2^14. A result whose components are all 0 or -1 has
W = 0 and counts as zero. The rescaled vector is the next step's operand.

Start vector and restart
~~~~~~~~~~~~~~~~~~~~~~~~

The first step uses the start vector x_n = exp(-j pi n^2 / 16) x 2^14, a
Zadoff-Chu sequence whose discrete Fourier transform has the same magnitude
in every bin. It is therefore not orthogonal to any regular array beam, the
all-ones and alternating vectors included. The words, rounded half up, are:

===  ======  ======  ===  ======  ======
n    I       Q       n    I       Q
===  ======  ======  ===  ======  ======
0    16384   0       8    16384   0
1    16069   -3196   9    -16069  3196
2    11585   -11585  10   11585   -11585
3    -3196   -16069  11   3196    16069
4    -16384  0       12   -16384  0
5    3196    16069   13   -3196   -16069
6    11585   -11585  14   11585   -11585
7    -16069  3196    15   16069   -3196
===  ======  ======  ===  ======  ======

During the first step the sequencer notes which diagonal entries R[r][r]
are nonzero (I or Q). If the first step's result is zero and some diagonal
entry is nonzero, the step is repeated once from the unit vector e_i of the
lowest such row i (I = 16384 at element i, every other word 0). The repeated
step counts as the first of the N_pm steps, so a group that restarts forms
N_pm + 1 products. If the result is still zero,
or no diagonal entry is nonzero, the group is void. A later step whose
result is zero also makes the group void.

After N_pm steps the last rescaled vector is the group's eigenvector v_g.
Its squared norm, n_g = sum of I^2 + Q^2 over the 16 elements (36-bit
unsigned), goes to the norm register file with recip(n_g).

Coupling gains
--------------

The set's positions are the scheduled groups in ascending group number,
0 to n-1. Its exponent X is the largest x_g of the scheduled groups that
are not empty (0 if there is none). For every ordered pair (i, j) of
positions, with neither group void, the quadratic form

  q = sum over r of (v_j[r].I x y_r.I + v_j[r].Q x y_r.Q),  y = R_i v_j

is exact (58-bit signed), and the gain is

  G_ij = satu(max(q, 0) x r_j >> (L_j + 4 + X - x_i), 32)

where (r_j, L_j) = recip(n_j). That is G_ij = v_j^H R_i v_j / v_j^H v_j in
2^(X - 42) covariance units, clamped at zero because rounded covariances need
not be positive semidefinite. A pair with a void group has G_ij = 0 and
reads no covariance. G_ij is written to the coupling memory at address
{i, j} (i x 16 + j).

Reciprocal and reciprocal square root
-------------------------------------

``recip(x)`` of an unsigned x returns a 17-bit mantissa r in [2^15, 2^16]
and L, with 1/x close to r x 2^-(L + 16):

#. If x = 0, return r = 65536, L = 0.
#. L = lead(x); m = floor(x x 2^15 / 2^L), in [2^15, 2^16).
#. t = (m >> 8) - 128; r0 = RT[t], where
   RT[t] = floor(2^31 / (32768 + 256 t + 128) + 1/2), t = 0 to 127.
#. e = 2^31 - m x r0 (signed); r = r0 + ((r0 x e) >> 31).
#. Clamp r to [32768, 65536].

``rsqrt(x)`` of an unsigned x > 0 returns a 17-bit y in [2^15, 2^16] and u,
with 1/sqrt(x) close to y x 2^-(u + 16):

#. L = lead(x); u = floor(L / 2).
#. m = floor(x x 2^14 / 2^(2u)), in [2^14, 2^16).
#. t = (m >> 9) - 32; y0 = ST[t], where
   ST[t] = floor(2^16 x sqrt(16384 / ((t + 32) x 512 + 256)) + 1/2),
   t = 0 to 95.
#. s = (y0 x y0) >> 16; z = (m x s) >> 14; y = (y0 x (196608 - z)) >> 17.
#. Clamp y to [32768, 65536].

rsqrt(0) returns y = 65536, u = 0; it is used only with a zero power, whose
weights are zero anyway.

Power balancing
---------------

A position is active when its group is not void and G_ii > 0. A position
whose G_ii is zero is void from here on. With na active positions, N_s
iterations (latched at the command) run as follows, on the active positions
only. Void positions keep p = 0 and count in no sum.

#. n_set = satu(N x 2^(42 - X), 54), the noise in the set's gain scale.
   It saturates only when N >= 2^(12 + X), that is for sets whose strongest
   group has an exponent of 3 or less and a noise far above its gains.
#. Start: p_i = (P x INV[na]) >> 16, with INV[1] = 65536 and
   INV[n] = floor(65536 / n) otherwise. (r_i, L_i) = recip(G_ii).
#. Each iteration, for every active i:

   A_i = n_set + sum over active j != i of G_ij x p_j  (56-bit)

   T_i = satu((A_i x r_i) >> L_i, 48)

#. S = sum of T_i; (r_S, L_S) = recip(S).
#. For every active i: f_i = min((T_i x r_S) >> L_S, 65536);
   c_i = (f_i x P) >> 16; p_i = (p_i + c_i) >> 1.

T_i is the interference and noise of group i over its own gain, so the
undamped update p_i = P T_i / sum T converges to equal SINRs and keeps the
sum at P. It oscillates when the groups' couplings are very unequal (two
groups with G12 = 0.5, G21 = 0.05 and noise 0.001 swap their powers every
iteration), so each result is averaged with the previous power, which keeps
the same fixed point and the sum. With na = 0 every power is zero.

Output scaling
--------------

For position i with p_i > 0 and a group that is not void:

#. x = p_i x n_i (52-bit); (y, u) = rsqrt(x); c = p_i x y (33-bit).
#. Every I and Q word v of v_i becomes w = sat16(rne(v x c, u + 9)). The
   output keeps the full range of sat16, -32768 included.

This is w = sqrt(p_i) v_i / \|v_i\| in Q1.15, so that the vector's power is
p_i. A void position, or one with p_i = 0, gets a zero vector.

Architecture
------------

The datapath is a pipeline of units that share the MAC array in turn.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Ingest (``ingest``)
     - report buffer (512 bits), framing checks, empty flags, exponents and
       their flags, the update adders with rounding and saturation
   * - Covariance store (``cov_store``)
     - 16 ``fakeram_256x64`` macros in two banks of eight
   * - MAC lane (``mac_lane``), LANES copies
     - operand registers, memory data register, Gauss pre-add, three radix-4
       Booth multipliers with counter trees, carry-save I and Q outputs
   * - Lane-sum tree and accumulator (``lane_sum``, ``row_acc``)
     - reduces the lanes' carry-save pairs, merges them into the running
       40-bit I and Q sums with saturation, row result file of 16 entries
   * - Power-method sequencer (``pm_seq``)
     - start vector, rescale, restart, void groups, norm register file,
       quadratic-form unit, coupling memory writes
   * - Scalar unit (``scalar_unit``)
     - coupling memory, power balancing
   * - Output unit (``out_unit``)
     - in-place scaling, output buffer, weight stream
   * - Shared arithmetic unit (``arith_unit``)
     - wide multiplier, reciprocal and reciprocal square root, used by the
       sequencer, the scalar unit and the output unit in turn
   * - Register file and APB bridge (``regfile``, ``apb_bridge``)
     - configuration, status, counters; the only clock crossing

Covariance store
~~~~~~~~~~~~~~~~

Row r of group g lies in bank r[0] at address {g, r[3:1]}. Macro m of a bank
holds columns 2m (bits 31:0) and 2m+1 (bits 63:32), each with I in the low
half. At 8 lanes, lane l reads and writes only macro l of each bank, and at
4 lanes macros 2l and 2l+1. The operand vector is split the same way, so the
memory data of a macro stay inside its lane. A covariance row is read in one
cycle and consumed in 16/LANES cycles, one complex product a lane a cycle.

MAC lane
~~~~~~~~

A complex product (a + jb)(c + jd), with a + jb from memory and c + jd the
operand, takes three real multiplies in Gauss's form:

  k1 = c x (a + b),  k2 = a x (d - c),  k3 = b x (c + d)

  Re = k1 - k3,  Im = k1 + k2

The operand sums d - c and c + d are made once when the operand registers
load, and a + b in the pre-add stage after the memory data register. Each
multiply is 16 by 17 bits, in radix-4 Booth partial products reduced by full
adders used as (3,2) counters and by (4,2) compressors, after the reference
documents "Parallel counters" (Swartzlander, 1973) and "Binary counters and
the Wallace tree multiplier". Each lane produces a carry-save pair for I and
one for Q. In an ingest pass, the operand registers hold the report's
elements of the lane's columns and the memory side is h_r, broadcast to the
lanes; the lane-sum tree is bypassed and each lane's pair goes to its own
update adders.

Lane-sum tree and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane-sum tree reduces the LANES carry-save pairs to one pair for I and
one for Q. The row accumulator merges that pair into the running 40-bit I
and Q sums, with saturation, in one cycle, because the chunks of one row's
dot product arrive back to back. This loop is the critical path of the
block. Finished rows stream to the sequencer, which rescales them into its
vector register as they arrive, so no separate row result file is needed.
The true sums stay within 2^35, so the saturation never acts in a dot pass.

Shared arithmetic unit
~~~~~~~~~~~~~~~~~~~~~~

The sequencer, the scalar unit and the output unit never compute at the
same time: the sequencer forms gains only in phase 1, the scalar unit runs
only in phase 2 and the output unit scales only in phase 3, and a command
is accepted only after the previous set is scaled. Their wide products,
reciprocals and reciprocal square roots are therefore formed on one unit,
``arith_unit`` (instance ``u_arith_unit``), which serves one client at a
time. It holds one multiplier of a signed 58-bit operand by an unsigned
17-bit operand (radix-4 Booth partial products, a counter tree, a
carry-propagate adder) followed by a floor shift, and one table-plus-Newton
datapath that forms recip() and rsqrt() as defined above, with its Newton
products on the same multiplier. The seeds come from the tables RT and ST
(``recip_table``, ``rsqrt_table``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, synchronized core reset, scan enable of the clock gate
   * - ``cmd_start``
     - in
     - 1
     - start pulse of an accepted command
   * - ``gain_phase``, ``pm_done``, ``bal_done``, ``scale_finish``
     - in
     - 1
     - phase events: the sequencer's ``gain_phase`` level, the end of the
       power method, of balancing and of scaling (one-cycle pulses)
   * - ``C_request``
     - in
     - 1
     - request of client C (``seq``, ``scalar``, ``out``)
   * - ``C_function``
     - in
     - 2
     - 0 product, 1 reciprocal, 2 reciprocal square root
   * - ``C_a``, ``C_b``, ``C_shift``
     - in
     - 58, 17, 6
     - operands a (signed) and b (unsigned), and the shift of a product;
       a reciprocal or reciprocal square root takes x = ``C_a[55:0]``
   * - ``C_tag``
     - in
     - 7
     - returned with the product
   * - ``C_product_valid``, ``C_newton_valid``
     - out
     - 1
     - result pulses, to the selected client only
   * - ``product``, ``product_over``, ``product_tag``
     - out
     - 58, 1, 7
     - bits 57:0 of the shifted product, set when any of its bits 74:58 is
       set, and the request's tag
   * - ``newton_mantissa``, ``newton_exponent``
     - out
     - 17, 6
     - r and L of recip(x), or y and u of rsqrt(x)

The register ``client`` (2 bits) selects the client: 0 none
(``CLIENT_NONE``), 1 sequencer (``CLIENT_SEQUENCER``), 2 scalar unit
(``CLIENT_SCALAR``), 3 output unit (``CLIENT_OUTPUT``). It changes in the
cycle after one of these events is seen, the first listed winning:

=========================================================  =================
Event in cycle t                                           Client from t + 1
=========================================================  =================
``rst`` or ``cmd_start`` high                              none
``gain_phase`` high, and low in cycle t - 1 (it rises)     sequencer
``pm_done``                                                scalar unit
``bal_done``                                               output unit
``scale_finish`` (the output unit's ``scale_done``)        none
=========================================================  =================

Each of these events also drops every operation in flight, and a dropped
operation returns no result. A reset or a new command in any phase
therefore leaves the unit idle with no client selected. The clients have
nothing in flight when their phase ends, because each waits for its last
result. The unit takes a request in the cycle its client's ``C_request``
is high, only from the selected client, and ignores the requests of the
others. The result pulses ``C_product_valid`` and ``C_newton_valid`` go to
the selected client only, while the data outputs are shared. ``client``
and the valid bits of the pipeline are reset by ``rst``.

==========  =======================================================  =======
Function    Result                                                   Latency
==========  =======================================================  =======
product     p = floor(a x b / 2^shift), exact, shift 0 to 63         4
recip       (r, L) = recip(x), x < 2^56                              11
rsqrt       (y, u) = rsqrt(x), x < 2^56                              15
==========  =======================================================  =======

A result is valid for one cycle, latency cycles after its request, and the
results of one kind come back in request order. A reciprocal uses the
multiplier twice, for m x r0 and then (2^31 - m r0) x r0 >> 31. A
reciprocal square root uses it three times, for y0 x y0 >> 16, m x s >> 14
and (196608 - z) x y0 >> 17. The multiplier takes one operation a cycle: a
product enters it in the cycle after its request, a reciprocal 3 and 7
cycles after, and a reciprocal square root 3, 7 and 11 cycles after. A
later Newton pass goes first, then a first pass, then a product, and the
operation that loses is lost without a result. The unit does not check for
this, so the clients keep these rules:

* No two reciprocal or reciprocal square root requests are 4 cycles apart,
  and none comes 8 cycles after a reciprocal square root request.
* No product request comes 2 or 6 cycles after a reciprocal or reciprocal
  square root request, or 10 cycles after a reciprocal square root request.

The unit has its own clock gate, ``u_arith_unit.u_gate``, enabled by
``rst``, ``gain_phase``, ``pm_done``, ``bal_done``, a selected client or an
operation in flight. It is low at idle, because scaling has ended before
the first idle cycle and that leaves no client selected.

Sequencer
~~~~~~~~~

The sequencer (``pm_seq``) runs the power method of each position, writes
v_g and n_g, and then forms the coupling gains column by column. The
register ``gain_phase`` is set when the gains begin and cleared with
``pm_done``, and the shared unit serves the sequencer only in that time. Each
column j that is not void starts with one reciprocal request for recip(n_j),
from a registered copy of n_j, in the cycle after the column starts. The
result is ready long before the first quadratic form of the column, because
the vector is read back first. Each finished quadratic form q is then one
product request with a = max(q, 0), b = r_j and shift L_j + 4 + X - x_i,
and G_ij = satu of the product to 32 bits, using ``product_over``. A gain
takes 4 cycles and quadratic forms come at least 32 cycles apart (at
8 lanes), so at most one gain is in flight, and the last one is back before
``pm_done``. The first gain of a column is asked for more than 11 cycles
after the column's reciprocal, so the sequencer keeps the spacing rules.

Scalar unit
~~~~~~~~~~~

The scalar unit (``scalar_unit``) holds the coupling memory, the powers,
the own reciprocals (r_i, L_i) and the T file, and forms the interference
sums A_i with its own gain x power product, one coupling gain a cycle. All
its other products and its reciprocals are requests to the shared unit from
one request register, and a product's tag carries its kind (bits 6:5), its
position (bits 4:1) and whether it is the last of its kind (bit 0).

=====  =====  ============================================  ===========
Kind   Code   Request                                       Result to
=====  =====  ============================================  ===========
T      0      a = A_i, b = r_i, shift L_i                   T file
f      1      a = T_i, b = r_S, shift L_S                   T file
c      2      a = f_i, b = P, shift 0                       p_i
start  3      a = INV[na], b = P, shift 16                  every p_i
=====  =====  ============================================  ===========

In phase ``DIAG`` the own gains G_ii are read every third cycle, each with
a reciprocal request, to keep the spacing rules. After the last own
reciprocal the start power is asked for, and its result sets the powers and
starts the first iteration (phase ``RUN``). In each iteration a T request
follows each row, saturated to 48 bits on return, and the last one starts
the reciprocal of S. Its result starts the f requests, one a cycle, and
the f values, limited to 65536, take the place of the T values. The c
requests follow, one a cycle, once the f requests are done and f_0 is back.
Each c result updates its p_i. The next iteration's reads start 3 cycles
after c_0 is asked for, so that p_j is read in the cycle after it is
updated. The product requests of one iteration come one after another, and
the reciprocals come alone, so no request breaks the spacing rules.

Output unit
~~~~~~~~~~~

The output unit (``out_unit``) scales a set in frames of 32 cycles: a
prologue frame, then one frame for each position. The coefficient of a
position is formed on the shared unit in the frame before its words: a
product request x = p_i x n_i in slot 1, a reciprocal square root request
of x in slot 6, and a product request c = p_i x y in slot 22, so that c and
u are ready by slot 27. The position's words take them at the start of its
own frame. A word is read every fourth slot, its four values (I and Q of
two elements) are multiplied by c one a cycle on one 16 x 32 multiplier and
rounded, and the word is written 9 cycles after its read, in a slot that no
read takes. The last write leaves in slot 5 of the frame after the last
position, and ``scale_done`` is high in slot 6. Scaling a set of n
positions therefore takes (n + 1) x 32 + 7 cycles from ``bal_done``, and the
stream uses the 16 slots of each frame that scaling leaves free.

Pipeline of a power step at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ======
Stage                                              Cycles
=================================================  ======
memory read and lane data register                 2
pre-add, partial products, lane compressor         2
lane-sum tree and transport                        1
16 rows of 2 chunks into the accumulator           32
last merge, scale search, rescale, operand load    5
total                                              42
=================================================  ======

The limit is 48 cycles from the first covariance read to the rescaled vector
in the operand registers.

Weight set budget
~~~~~~~~~~~~~~~~~

The worst case at 8 lanes is a set of 16 groups at N_pm = NPM_MAX and
N_s = NS_MAX in which every group restarts once.

=========================  ====================================  ======
Phase                      Count                                 Cycles
=========================  ====================================  ======
power method               16 x (8 + 1) x 48                     6,912
coupling gains             256 x (32 + 2) + 16 x 8               8,832
power balancing            37 + 8 x (256 + 51)                   2,493
output scaling and stream  16 x 24 + 128 + 17 x 16               784
total                                                            19,021
=========================  ====================================  ======

The shared arithmetic unit lengthens the last two phases, which do not
depend on the lanes. In power balancing the own gains are read every third
cycle and the start power is a product on the shared unit (37 cycles), and
in each iteration the f and c products pass the one multiplier in turn and
the reciprocal of S takes 11 cycles instead of 9 (21 cycles). Output
scaling forms one product a cycle, so each of its 17 frames is 32 cycles
instead of 16. The gains take their products on the shared unit within the
32 cycles between quadratic forms, so that phase is unchanged.

At 8 lanes the bound would be 20,000 cycles. NPM_MAX = 9 would give 19,789
cycles with no margin for the command's own latencies, so both maxima are 8.
The built 4 lanes are bounded by 36,000 cycles. A row takes 4 cycles and a
power step 75, and the worst-case set stays within that bound:

=========================  ====================================  ======
Phase, 4 lanes             Count                                 Cycles
=========================  ====================================  ======
power method               16 x (8 + 1) x 75                     10,800
coupling gains             256 x (64 + 2) + 16 x 8               17,024
power balancing            37 + 8 x (256 + 51)                   2,493
output scaling and stream  16 x 24 + 128 + 17 x 16               784
total                                                            31,101
=========================  ====================================  ======

Size
----

Release 2.0 shares one arithmetic unit between the sequencer, the scalar
unit and the output unit, and forms the output products one a cycle. Its
first synthesis (commit 0074478, SS corner, registers kept) gave these
counts. The 8-lane figures come from the same RTL synthesized with LANES = 8.

============================================  ===========  ===========
Unit                                          8 lanes      4 lanes
============================================  ===========  ===========
MAC lanes                                     33,068       20,650
update adders                                 18,966       9,575
lane-sum tree and accumulators                4,373        3,113
sequencer                                     13,476       13,017
scalar unit                                   9,553        9,475
output unit                                   5,590        5,799
shared arithmetic unit                        4,779        4,791
ingest, register file, bridge, control        4,539        4,508
total                                         94,344       70,928
============================================  ===========  ===========

The three control units with the shared unit come to 33,082 cells at 4
lanes, against 45,062 for the same units in release 1.2 and a target of
35,000. LANES is set to the accepted value that comes nearest 85,000 placed
instances. Release 1.2 placed 1.118 cells for each synthesized cell (taps,
spares, the clock tree and repair), which gives about 79,300 placed
instances at 4 lanes and about 105,500 at 8, so LANES stays 4. The
requirements put 4 lanes about a third below the 8-lane estimate of 85,000;
release 2.0 at 4 lanes is 25% below its own 8-lane synthesis and 7% below
85,000 placed. The cost of 4 lanes is the weight set's length (29,880 cycles
in the sustained workload against 36,000), which still fits the 40 us frame
slot at 1.35 GHz (54,000 cycles).

The first synthesis of release 1.0 gave 108,019 cells at 8 lanes and 83,478
at 4. Its control units were about three times the first estimate of 15,000
cells, mainly because of the wide multipliers of the quadratic forms, the
power balancing and the output scaling, the three reciprocal units and the
parallel rescale of the 32 vector components.

Area of the control units in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table splits the control units of the release 1.2 netlist (commit
e9c07d3, LANES = 4) by part. ``make area-parts`` assigns each register to a
part by its name and each logic cell to the part whose registers it feeds.
Logic that feeds registers of several parts is listed as shared, and logic
that feeds only the unit's outputs (the operand select of the sequencer, for
example) is listed under outputs. The cost is what the set of the weight set
budget above would gain in cycles if the part were shared on one multiplier
or made half as fast. The figures are from scripts/area/parts.py, which
``make area-parts`` runs, on a synthesis of e9c07d3 with its own script
(82,756 cells, the three units with their reciprocal units 45,068 of them
by instance; the sequencer's reciprocal unit is the module ``recip_unit$1``
there). The first count of the same RTL, quoted elsewhere as 45,062, split
6 cells differently between the units.

============================================  ======  ========  ==============  ==============
Part                                          Cells   um2       Cost, 4 lanes   Cost, 8 lanes
============================================  ======  ========  ==============  ==============
sequencer: quadratic form (16 x 37, 58-bit)    2,243  323.4     0               8,192
sequencer: gain product and shift (serial)     1,047  151.2     0               0
sequencer: rescale and vector (32 x 16 bits)   4,687  662.3     144 a cycle     144 a cycle
sequencer: norm registers (16 x 36)            1,762  262.9     0               0
sequencer: set registers and ports             1,500  251.1     none            none
sequencer: operand select, shared, control     2,480  277.1     none            none
sequencer reciprocal: normalize and table        603  93.6      0               0
sequencer reciprocal: Newton products (2)      1,851  252.0     0               0
sequencer reciprocal: pipeline, other            269  34.7      0               0
scalar: gain x power (32 x 16)                 1,607  216.7     2,048           2,048
scalar: T and f products (56 x 17, shift)      4,321  593.5     128             128
scalar: f x P and INV x P (17 x 16)              876  116.7     128             128
scalar: T registers and their sum (16 x 48)    2,949  426.1     none            none
scalar: power registers (16 x 16)              1,103  152.5     none            none
scalar: own reciprocals (16 x 22)              1,146  171.2     none            none
scalar: accumulator, ports, tags, control      1,888  251.1     none            none
scalar reciprocal                              2,736  380.6     0               0
output: element products (2 of 16 x 32)        3,056  431.2     256             256
output: rounding (2)                             789  104.0     0 with them     0 with them
output: coefficient products (16 x 36)         2,174  305.3     0               0
output: stream stage, header and timer         2,055  302.2     none            none
output: tags, control, shared                    684  80.7      none            none
output reciprocal square root                  3,142  440.1     0               0
total                                         44,968  6,280.2
============================================  ======  ========  ==============  ==============

The multipliers of the gains, the power balancing and the coefficients are
each used a few times per group and never in the same phase, so they move
onto one shared multiplier, and the three reciprocal units become one
table-plus-Newton datapath. The element products go to one a cycle, which
costs 16 cycles per group. The rest stays for these reasons:

* The quadratic form is busy on every cycle at 8 lanes, where a row arrives
  every two cycles and takes the multiplier twice (I, then Q).
* The rescale shifts the 16 elements in the cycle that the last row arrives.
  Each further cycle adds to each of the 144 power steps of the set, and the
  power step has 6 cycles to spare at 8 lanes.
* The gain x power product takes one gain a cycle. At half rate every
  iteration of the power balancing would take 256 cycles more.
* The register arrays hold state that the next phase or iteration reads
  (norms, powers, T values, own reciprocals) and have no idle memory port
  to go to.

Order and ownership
~~~~~~~~~~~~~~~~~~~

A command runs in three phases: power method and gains on the MAC array,
power balancing in the scalar unit, then scaling and streaming in the output
unit. The MAC array serves one job at a time, so reports wait during the
first phase and are ingested during the other two. The covariances and
exponents of a command stay fixed until its last gain is written. A command
is accepted only when the output unit has finished scaling the previous set,
which frees the coupling memory, the powers and the norm registers, and when
the output buffer half that the new set will fill has sent its last beat.
The output buffer has two halves of 128 words that alternate between sets;
the sequencer has priority on its single port, and the stream waits.

Memories
--------

=====================  =====  ========================  ==================
Macro                  Count  Use                       Organisation
=====================  =====  ========================  ==================
``fakeram_256x64``     16     covariance banks 0 and 1  see above
``fakeram7_256x32``    1      coupling gains            address {i, j}
``fakeram_256x64``     1      output buffer             {half, i, word}
=====================  =====  ========================  ==================

Every macro is used through a wrapper, and its read data are registered
before use. The macros' Liberty views are typical only (218 ps clock to
output), so every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

===========  ===========  ========  ==========================================
Clock        Port         Period    Domain
===========  ===========  ========  ==========================================
``clk``      ``clk``      740.7 ps  datapath, memories, register file
``apb_clk``  ``apb_clk``  10 ns     APB bridge, asynchronous to ``clk``
===========  ===========  ========  ==========================================

In mode ``func`` the clocks run at the periods above with ``scan_en`` and
``test_mode`` at 0. In mode ``shift`` both clocks run at 10 ns, ``test_mode``
is 1 and ``scan_en`` is timed as an input, so that both the shift and the
capture paths are timed. The tester drives both clocks in phase in this
mode, and ``scan_en`` is timed against ``clk``, whose tree is the longer.
The layout is timed with one set of constraints in which ``scan_en`` and
``test_mode`` are free (constraints/flow.sdc), so that repair covers the
operating paths at 740.7 ps and the shift paths' hold at once.

Each reset port passes through three plain flops of its own clock, so that
both its assertion and its release are synchronous and timed. The port
handshake registers take the reset from the second flop and stay in reset
until the third flop releases, so they enter reset one cycle before the rest
of the domain and leave it together with it. ``chan_tready`` and
``sched_ready`` can therefore still take a transfer at the first three
``clk`` edges that see ``rst_n`` low, while the logic behind them is not yet
in reset. The weight valid register is also cleared by ``rst_n`` itself,
without a clock, so that ``wgt_tvalid`` is low at every edge that sees
``rst_n`` low, at power-up too. The clear is held off in ``test_mode``. Its
release is not timed, because the port reset still holds the register low at
the two edges that can first see the release. Every other register has a
synchronous reset, so that it can be a scan flop. The synchronized reset
forces every clock gate's enable on. In ``test_mode`` the synchronized resets
are replaced by their ports. Each reset is selected by one and-or-invert
cell that synthesis and layout keep, because a merged select can hold a
consensus term that leaves the port on the reset net in operation. The APB bridge is the only clock crossing; its
protocol and the reset rules are in :doc:`interface`.

Clock gating, scan and Vt
-------------------------

Clock gates are instantiated through one wrapper around an ``ICGx*`` cell,
with the test enable from ``scan_en``. There is a gate for each lane, the
lane-sum tree and accumulator, the report buffer, the sequencer, the scalar
unit, the output unit, the shared arithmetic unit, the register file and
each memory bank. At idle only
the interface handshakes, the APB bridge and the gate enables are clocked.
The enables and the cycle from which each is low are given under
`Clock gates at idle`_.

Every register except the reset synchronizers and the weight valid register,
for whose asynchronous clear the kit has no scan flop, becomes a scan flop
after the floorplan, and 16 chains (15 on ``clk``, one on ``apb_clk``) are stitched by
location after global placement, so that placement and the early checks see
whole chains. Once the clock tree is built, and before repair, every chain
is stitched again along the tree. The flops of each clock are cut into
strips across the die of equal count (the ``clk`` chains differ by one flop
at most), a chain climbs the west half of its strip and comes down the east
half, so that it starts and ends near the scan ports, and it visits every
leaf net of the tree in its strip once. Within a leaf the chain runs from
the flop with the latest clock arrival at the fast corner to the earliest,
so that the shift path from one neighbour to the next has the clock skew on
its side. Between leaves the order is by place only. A synchronizer's first
stage is always followed by its second stage, so no chain ends on it, and
each scan output passes an AND gate with ``test_mode``. Flops and the clock
tree use LVT, and SLVT is used only where timing needs it, for at most 32%
of cells. Logic with slack moves to RVT in repair. Repair before the tree
moves flops too, so the clock tree stage sets every flop back to LVT and
keeps it from later repair.

Clock gates at idle
~~~~~~~~~~~~~~~~~~~

The idle power limit (standard-cell power at idle, clock tree included, at
most 15% of the workload's) rests on the clock gates, so their enables at
idle are a requirement on the design. The block is idle in a ``clk`` cycle
when both resets are released, ``chan_tready`` and ``sched_ready`` are high,
``wgt_tvalid``, ``chan_tvalid``, ``sched_valid`` and ``apb_psel`` are low,
and every valid command's set has sent its last beat. The cycles of each
idle stretch are numbered from 1, and from the cycle in the table below on,
every enable must stay low until the stretch ends.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Low from idle cycle
   * - ``u_ingest.beat_slot[b].u_gate``
     - 4
     - report buffer, beat b
     - 1
   * - ``u_ingest.u_group_gate``
     - 1
     - empty flags, exponents, pass parameters
     - 1
   * - ``u_core_ctrl.u_command_gate``, ``u_check_gate``
     - 2
     - command register, command check
     - 1
   * - ``u_mac_array.u_control_gate``
     - 1
     - issue, token pipeline, lane-sum tree, accumulators
     - 1
   * - ``u_mac_array.u_store.u_bank0_gate``, ``u_bank1_gate``
     - 2
     - covariance macros of banks 0 and 1
     - 1
   * - ``u_mac_array.g_lane[l].u_lane.u_lane_gate``
     - LANES
     - lane pipeline
     - 1
   * - ``u_mac_array.g_lane[l].u_lane.u_operand_gate``, ``u_digit_gate``
     - 2 x LANES
     - operand registers, their Booth digits
     - 1
   * - ``u_mac_array.g_lane[l].u_lane.u_bank0_gate``, ``u_bank1_gate``
     - 2 x LANES
     - memory data registers
     - 1
   * - ``u_pm_seq.u_gate``
     - 1
     - sequencer
     - 1
   * - ``u_arith_unit.u_gate``
     - 1
     - shared arithmetic unit
     - 1
   * - ``u_scalar_unit.u_unit_gate``, ``u_memory_gate``
     - 2
     - scalar unit, coupling memory
     - 1
   * - ``u_out_unit.u_memory_gate``
     - 1
     - output buffer
     - 1
   * - ``u_out_unit.u_unit_gate``, ``u_timer_gate``
     - 2
     - output unit, set cycle timers
     - 3
   * - ``u_regfile.u_gate``
     - 1
     - register file
     - 3

That is 18 + 5 x LANES gates, 38 at the built 4 lanes. The ports show the
datapath's work until it ends. ``chan_tready`` rises one cycle after an
update pass ends, ``sched_ready`` once the output unit has finished scaling,
and ``wgt_tvalid`` falls after the last beat. The gates of the datapath, the
memories and the command logic must therefore be low from the first idle
cycle. The output unit closes a set, and the register file takes
``SET_CYCLES`` and the counts, in the two cycles after the last beat, which
is why three gates may stay enabled through the second idle cycle.

The first idle cycle follows the last activity as below. A register access
starts no work, because ``CONFIG`` is read only when a pass or a command
starts.

================================  ==========================================
Last activity                     First idle cycle
================================  ==========================================
last beat of a report             after the update pass: 16 rows of
                                  16/LANES cycles, the update pipeline and
                                  the buffer's load (about 80 cycles after
                                  the beat at 4 lanes)
valid command                     after its set's last beat
last beat of a set                the cycle after the transfer, unless an
                                  update pass is still running
rejected command                  once ``sched_ready`` is high again, at
                                  least three cycles after the handshake
APB access                        the cycle after ``apb_psel`` falls; the
                                  register access in the core lies inside
                                  the transfer
================================  ==========================================

The end of a weight set with nothing queued starts an idle stretch like any
other, so the rule holds there from the cycle after the last beat, or after
a later update pass. A core reset ends an idle stretch, because the
synchronized reset forces every enable on.

Floorplan
---------

The outline is a 3:2 rectangle at 62% starting utilization, counting cells
and macros over the core. ``make outline`` derives it from the first
synthesis of the frozen RTL of release 2.0 (commit 0074478): 70,910 cells
of 10,634.5 um2 and 18 macros of 12,289.2 um2 come to 22,923.7 um2, which
at 62% needs a core of 36,973.7 um2, or 235.501 x 157.001 um at 3:2. The
core is snapped to the site grid (0.054 x 0.270 um) as 4,361 sites by 581
rows, and the die adds margins of 1.62 um at the west and east and 1.08 um
at the south and north. The outline is fixed from the freeze on
(flow/config.mk).

======  ==========  ===========  ==========
Area    Width um    Height um    Area um2
======  ==========  ===========  ==========
die     238.741     159.161      37,998
core    235.494     156.870      36,942
======  ==========  ===========  ==========

The core runs from (1.620, 1.080) to (237.114, 157.950) um in die
coordinates, and its starting utilization is 62.05%. Release 1.2 had a die
of 246.964 x 164.643 um (40,661 um2), derived in the same way from the
netlist of its own freeze.

The covariance banks lie flush with the north and south core edges, macro l of bank 0 above lane l and macro l of bank 1 below
it, as four mirrored pairs per bank whose pin edges face a shared channel.
The lanes lie between their macros, and the lane-sum tree, accumulator and
rescale sit at the centre of the lane span. The ingest unit and the report
buffer lie at the west end beside the ``chan_*`` and ``sched_*`` pins. The
coupling memory and the output buffer close the north and south rows at the
east end, with the sequencer, scalar unit and output unit between them, next
to the ``wgt_*`` pins. The placer puts the shared arithmetic unit at mid
height at the east end (the mean of its cells at x 215, y 79 um in run
15), between the scalar unit to the north (197, 97) and the output unit to
the south (186, 50); the sequencer's cells spread over the centre (111,
71), beside the lane-sum tree whose rows they take. In the smaller core the gaps between the macro pairs of a bank
are 7.25 um, and the lane band between the banks is 72.8 um high; at
placement it is 63.0% full against 58.9% over all rows, global routing
ends without overflow, and the floorplan check holds both figures. APB, resets and scan pins are at the west end of the
south edge, and ``clk`` enters through a gap in bank 1 near its middle.

Clock tree
----------

``clk`` enters through the gap in covariance bank 1 and feeds one tree with
a balanced trunk to the lane band, the west end and the east end.
Registers on port paths are balanced to the mean register arrival, within
the sign-off window (5% of the period or 30 ps). The memories' clock pins
are driven by the bank clock gates, which drive nothing else, so they are
balanced to the mean register arrival through their gates rather than
hung on a register branch. ``apb_clk`` has its own small tree.

Power grid
----------

M1 and M2 carry the rails, M5 straps run vertically over rows and macros and
reach the macros' M4 pins, M6 and M7 straps are sparse, and M8 and M9 carry
the supply as the block's power pins. Signals route on M2 to M7. The static
drop is at most 3% per rail at the workload's power, with 2 mW for each SRAM
macro.

**The block's share of the 3%.** The limit of 3% per rail holds at the
cells, and between the chip's supply and the cells lie two grids in series:
the chip's grid down to the block's M9 pins, and the block's own grid from
the M9 pins to the cells. Their drops add. The block keeps at most 2.1% per
rail, measured from its M9 pins as the sign-off ir check measures it, and
the chip's grid gets at least 0.9%, the split that the integration notes of
release 1.2 gave (0.89% and 1.10% left to the chip). The chip's grid carries
the current of every block over longer straps than the block's, so it gets
the larger share of the two that a block can give without its grid taking
signal tracks it needs. ``signoff/plumbline.toml`` carries the share as a
goal on ``ir_drop_pct`` (at most 2.1) beside the locked limit of 3%.

**Current.** At the workload's power of release 2.0 (run 15: 86.5 mW at
0.70 V, with 2 mW added to each SRAM macro) each rail carries 123.6 mA:
58.5 mA for the standard cells (41.0 mW) and 65.1 mA for the 18 macros
(45.6 mW, 3.6 mA a macro). Over the 24,650 um2 of the core outside the
macros the cells draw 2.4 uA/um2 on average; the densest 21.6 um square,
at the centre of the lane span, draws 1.45 mW, about 2.8 times the average.

**Where 2.0's drop arises.** ``make ir-layers`` splits the drop of the
sign-off ir check by layer at the worst pins. On release 2.0's layout
(``signoff run --only ir`` on run 15's layout rebuilt, worst VDD 17.37 mV,
2.48%, at lane 0's mantissa registers in the north-west corner; worst VSS
20.69 mV, 2.96%, at the coupling memory in the north-east corner):

=====  =====================================================================
Layer  VDD at the worst pin, mV, and the cause
=====  =====================================================================
M1-M2  M1 0.83, V1 1.77, M2 0.36: rails between M5 straps 5.4 um apart
V2-V4  0.67: the via stacks from the rails to M5
M5     2.37: 0.12 um straps, fed by M6 every 10.8 um
V5     2.15: two cuts per M5-M6 crossing
M6     1.07, V6 0.27
M7     3.44: the last VDD M8 strap lay 23 um below the north edge, so M7
       carried the north rows' current that far
M8     3.19: 1.6 um straps every 21.6 um, each feeding a 21.6 um band
=====  =====================================================================

On VSS the coupling memory had no VSS M7 strap within 37 um: the M7 pairs
started at the west edge of the core at a pitch that left the east end
without one, so its current ran on M6 and M5. Two faults stand out, edges
without straps and thin M5 to V5, and the rest is the long feed distance
on M7 and M8.

**Plan.** Every layer's straps are centred on the core, so that each net
has a strap within half a pitch of every edge. M8 and M9 carry no signals,
so they take the widening at no cost in tracks. M9 keeps its straps and
places, because they are the block's supply pins and a chip grid that met
them in 2.0 meets them in 2.1.

=====  ===========  ========  ========  =====  ==============================
Layer  Direction    Width um  Pitch um  Pairs  Vias to the layer above
=====  ===========  ========  ========  =====  ==============================
M1/M2  horizontal   0.018     0.54      rails  V1 along the rails
M5     vertical     0.216     5.4       44     V5: 24 cuts at each M6 crossing
                    (0.12)                     (2)
M6     horizontal   0.544     10.8      15     V6: 7 x 7 cuts (4 x 7)
                    (0.288)
M7     vertical     0.544     21.6      11     V7: 26 x 7 cuts (21 x 7)
M8     horizontal   2.0       7.2       22     V8: 17 x 14 cuts (14 x 14)
                    (1.6)     (21.6)    (7)
M9     vertical     1.6       21.6      11     the block's pins, unchanged
=====  ===========  ========  ========  =====  ==============================

2.0's values are in brackets. Each pair is a VDD and a VSS strap; the cut
counts are those the layout tool drew in the via arrays (DEF ``VIAS``).
The pitch of M8 falls to 7.2 um, so that M7 is fed every 7.2 um and no row
lies more than 3.6 um of M7 from an M8 strap; M8 widens to 2.0 um, the
widest the layer allows. M5 widens to 0.216 um, the next width the layer's
width table allows, which also lets the M5-M6 vias take many cuts in place
of two; M6 widens to 0.544 um, its widest. The rails and the M2 to M5 stacks
stay as they are, so their 3.6 mV in the north-west corner of 2.0 stays in
the estimate. Extra straps at the two peaks are not needed once the edges
are covered: the peak in the north-east corner came from the missing M7
strap, and the one in the north-west from the missing M8 strap.

**Tracks.** M5 to M7 straps take tracks from the signals. By the global
router's resources, M5 loses 4.2% of its capacity (1,039,551 to 995,558)
and M6 5.1% (740,247 to 702,670), M7 none (the pitch and width stay);
signals used 18% of M5 and 24% of M6 in 2.0, so the margin stays wide.

**Expected drop.** Scaling the layers of 2.0's worst VDD pin by the plan
(M5 by its width, V5 by a fourfold cut count, M6 by its width, M7 to about
0.3 mV with a strap every 7.2 um, M8 by its width and a third of the
current per strap, the rails and stacks unchanged) gives about 7.5 mV, 1.1%
of 0.70 V, and the coupling memory's VSS pin about the same once it has an
M7 strap. The plan therefore expects about 1.1% per rail, against the share
of 2.1%.

**Judged routed.** runs/release-2.1.rst gives each grid run. The plan
above (trial g2, then the release layout) reads 0.72% on VDD and 0.86% on
VSS with the sign-off ir check on the routed layout: the V5 arrays got 24
cuts, six times the estimate's. A second plan that kept M5 at 0.12 um and
halved its pitch to 2.7 um, with M6 as in 2.0 (trial g1), read 0.89% and
1.03% and left the flow's hold estimate at 5.1 ps; it was not taken.

Spare cells
-----------

Spare cells let a logic fix after tape-out change only metal and via
masks. They are placed in groups, each a complete set for a small fix, and
each group holds the cells below, all at LVT.

=====  ====================  =====  =========================================
Kind   Cell                  Count  Use
=====  ====================  =====  =========================================
tie    TIELOx1_ASAP7_75t_L   1      ties every input of the group low
inv    INVx1_ASAP7_75t_L     2      inversion, multiplexer select
nand2  NAND2x1_ASAP7_75t_L   2
nor2   NOR2x1_ASAP7_75t_L    2
ao21   AO21x1_ASAP7_75t_L    1      AND-OR of three inputs
oa21   OA21x2_ASAP7_75t_L    1      OR-AND of three inputs
nor4   NOR4xp75_ASAP7_75t_L  2      zero detection
and4   AND4x1_ASAP7_75t_L    1
xor2   XOR2x1_ASAP7_75t_L    1
mux2   AO22x1_ASAP7_75t_L    1      two-input multiplexer with an inverter
dff    DFFHQNx1_ASAP7_75t_L  1      plain flip-flop on ``clk``
=====  ====================  =====  =========================================

The library has no two-input multiplexer, so an AO22 with one of the
group's inverters on the select stands in. Outputs are left open. The
flip-flop's clock pin hangs on ``clk``, so that a fix can use it without
changing the clock tree, and its data input is tied low like the gates.

The groups are sized from the fixes the block is likely to need. The
largest one known is symmetric saturation in the update adders, a listed
weakness of the rank-1 update (:doc:`verification`), which needs six gates
for each of the eight adders: three NOR4, a NOR2, an AND4 and an AO21. A control fix in the
sequencer, scalar unit or output unit, such as a missing qualifier or a
wrong count, typically needs two to eight gates and sometimes a flip-flop.
A fix elsewhere must find a group within about 15 um, where one gate delay
of wire at SS still leaves the lane paths inside their margin. This gives
three regions.

=========  ======  ============================================================
Region     Groups  Placement
=========  ======  ============================================================
grid       58      one group every 20 um over the core, outside the macros, their
                   halos and the channel blockages
lane       24      three groups beside the result registers of each update adder
east       10      a second group in each 20 um bin east of the lanes where most
                   cells belong to the sequencer, scalar unit or output unit
=========  ======  ============================================================

The 92 groups hold 1,380 cells with their tie cells, 1.5% of the block's
cells. The three lane groups of an adder hold six NOR4 cells and three of
each other gate, so the saturation fix leaves two groups' worth at each
adder for a later one.

The groups are inserted after global placement (flow/spares.tcl). The
script finds the core, the macros, the blockages, the update adders'
result registers and the control units' cells by query, so it follows the
placement of the netlist it is given. Supplies are connected first,
because global_connect passes over dont-touch instances, and then the
gates and tie cells are made dont-touch so that repair keeps them. The
flip-flops stay free until the clock tree is built, because the tree
builder reconnects their clock pins, and are then held at LVT with every
other flop. Detailed placement legalizes the groups with the rest of the
cells.

Spares stay out of the scan chains. The chains are stitched over scan
flops only, and a spare flop in a chain would change the chain's length
and order as soon as a fix used it, so the test patterns and the chain
wiring would change with a metal fix. An unused spare flop holds a
constant and needs no test.

An ECO finds spares by name, ``spare_REGION_GROUP_KIND_COPY``. A spare is
free while its output is open. The ECO takes the nearest free spare of
each kind that its patch names, measured from the register that the fix
edits, and lifts dont-touch on that spare alone. The floorplan check
(``make check-floorplan``) counts the groups by region and the cells by
type, and fails on an incomplete group, a missing lane group at an adder
or a spare input that is open.

8-lane derivative
-----------------

The requirements plan 8 lanes and accept 4. The block is released at 4
lanes, and the derivative ``plumbline_l8`` is the same RTL built with the
define ``PLUMBLINE_LANES`` = 8, which its design file (design_l8.json)
sets. That define is the one change to the frozen RTL of release 2.0. The
4-lane netlist synthesized from the RTL with the hook is byte-identical to
release 2.1's (md5 3b05961b...), and the equivalence check proves it equal
to the RTL of commit cb73a49. The block keeps the name ``plumbline`` in its
RTL, netlist, GDS and views, with the pins, clocks, modes and constraints of
the 4-lane block. Each configuration builds in a folder of its own.

**Size.** The first synthesis of the derivative counts 94,344 cells
(94,326 without the 18 macros, 14,195 um2), the 8-lane column of the Size
table, which is 11% above the requirements' estimate of about 85,000.
Placed with taps, spares, the clock tree and repair it counts 106,761 cells
and 7,993 taps, 26% above the estimate. The design is neither padded nor
cut to meet the estimate, since the estimate is what sets the lane count,
and the derivative exists to give the planned lane count its own figures.

**Outline.** ``make outline`` derives the derivative's outline from its
first synthesis by the rule of the 4-lane block: 14,195.1 um2 of cells and
12,289.2 um2 of macros come to 26,484.3 um2, which at 62% needs a core of
42,716.6 um2, or 253.130 x 168.754 um at 3:2. Snapped to the site grid the
core is 4,687 sites by 625 rows, and the die adds the margins of the 4-lane
block.

======  ==========  ===========  ==========
Area    Width um    Height um    Area um2
======  ==========  ===========  ==========
die     256.370     170.914      43,817
core    253.098     168.750      42,710
======  ==========  ===========  ==========

The core runs from (1.620, 1.080) to (254.718, 169.830) um, and its starting
utilization is 62.01% (flow/config_l8.mk).

**Floorplan.** The banks are four mirrored pairs flush with the north and
south edges, as in the 4-lane block, with the output buffer and the coupling
memory at the east end. Macro l of bank 0 lies above macro l of bank 1, and
lane l reads both, so lane l belongs in the column of its two macros. In
release 2.2 the macro script divided the width left after a 24 um west
column evenly among four gaps of 11.65 um, the last of them east of the last
pair. The control units and the shared unit (5,088 um2 of cells) then had
2,403 um2 of band east of column 7 and spread over columns 5 to 7, and the
lanes lay 8 to 65 um west of their columns, lanes 5 to 7 at one mean near
x = 153 um (``make lane-columns`` on release 2.2's placement).

Release 2.3 keeps the outline, the pairs and the 8 um channels and sets the
widths between them in flow/config_l8.mk (``WEST_COLUMN``, ``PAIR_GAPS``).
They are derived from the placed cell areas of run 21 at its core density
of 53.5% (16,282 um2 of cells with taps in 30,421 um2 of core outside the
macros) and from the pins:

===============  =========  =================================================
Region           Width, um  Derivation
===============  =========  =================================================
west column      15.6       The ingest unit, the register file, the APB
                            bridge and its reset (610.6 um2) need 1,141 um2
                            at 53.5%, 6.8 um over the core's height. The 122
                            south pins from ``rst_n`` to ``apb_pslverr`` at
                            two M5 tracks (0.096 um) from x = 5.0 um end at
                            16.616 um, 15.0 um into the core, so the pins set
                            the width, with 0.6 um to spare.
gap, pairs 0-1   3.0        The halos (2 um a side) cover it, so it holds no
and 2-3                     rows; the pins of each pair face its channel, and
                            the straps cross macros and gaps alike. The gap
                            only keeps the macros apart.
centre gap,      11.0       The lane-sum tree and the accumulators (660.3
pairs 1-2                   um2) need 1,234 um2 at 53.5%. The gap gives
                            84.75 um of band and 84 um of rows between the
                            halos in the banks for each um over 4 um, so it
                            needs 9.3 um. 11 um also leaves 7 um of rows at
                            the clock pin for the root buffer (H1).
east end         38.0       What is left: 253.098 - 15.6 - 4 x 41.44 - 17.0
                            - 16.72 um.
===============  =========  =================================================

The east end holds 4,639 um2 of band east of column 7 and 3,209 um2 of rows
beside the east macros, 7,848 um2 in all, so the control units and the
shared unit would fill it to 65% if nothing else went there. Each lane gets
a column of 22.2 um over the 84.75 um band (its macro, half the channel and
half a gap), and the lanes (8,988.5 um2) would fill their columns to 59.7%.
The west column would be 23% full with its own logic.

**Lanes.** The two lanes of a pair read their macros through the channel
they share, so the placer has no reason by wire length to put lane 2p west
of lane 2p+1, and in trials it stacked them or let them drift to the ends.
Each lane is therefore held in its column by a region over its column and
the band for the first global placement (flow/lane_guides.tcl). The placer
keeps every other cell out of a region, which in release 2.2 left the rest
of the logic too little room (runs/layout-8-lanes.rst), and here split the
sequencer between the two ends and missed setup by 480 ps before repair.
The regions are therefore removed after that pass, and a second, incremental
pass holds the lane cells and places the others again, with the band capped
at 66% so that they do not fill it far above the rest of the core.

``make lane-columns`` states the bounds of the lanes and checks them on the
placed DEF: each lane's mean x within 10 um of its column's centre, the
means in order from west to east at least 1 um apart, and 10% to 90% of
each lane's cells within its column and the gap beside it (from the middle
of the pair's channel to the next macro, or to the core's west edge and the
output buffer). It fails on the placement of release 2.2 (16 items) and
passes on that of 2.3 (run 23):

====  ======  ==========  ==============  =========  ==================
Lane  Cells   Mean x, um  Column centre,  Offset,    10% to 90% of x,
                          um              um         um
====  ======  ==========  ==============  =========  ==================
0     7,076   27.0        25.6            +1.5       18.2 to 35.7
1     7,098   49.1        50.3            -1.2       40.3 to 57.8
2     7,031   71.4        70.0            +1.4       62.9 to 80.3
3     7,099   93.4        94.7            -1.3       84.7 to 102.0
4     7,181   124.3       122.5           +1.8       115.0 to 132.9
5     7,312   146.7       147.2           -0.5       137.2 to 155.0
6     7,149   168.4       166.9           +1.5       159.6 to 176.8
7     7,041   190.5       191.6           -1.1       181.8 to 199.2
====  ======  ==========  ==============  =========  ==================

The other units are not held. Their 10% to 90% spreads on the same
placement are: the sequencer 8.4 to 217.1 um, since it drives the operand
vector of every lane, the scalar unit 217.9 to 243.4, the output unit 100.7
to 251.0, the shared unit 224.5 to 247.3, the ingest unit 4.8 to 141.5 and
the lane-sum tree with the accumulators 27.7 to 179.1 um, whose first adders
sit beside the lanes they sum. At placement the lane band is 71.0% full
against 61.5% over all rows (``make check-floorplan``), the east end 53.9%
and the west column 47.9% of their free area. Global routing leaves one M2
edge at (138.5, 70.1) um, beside the channel of pair 2, one track over its
adjusted capacity with physical tracks free, as release 2.2 left one on M4.

**Timing.** ``make placed-groups`` times three groups of paths at SS with
scan flops, clock gates, OCV and uncertainty, on the placed design with
ideal clocks and after the tree before repair:

==============================================  =========  ==========
Paths                                           Placed     After the
                                                           tree
==============================================  =========  ==========
transport, lane registers to the lane sum and   +54.6 ps   +28.4 ps
accumulators
accumulator loop                                +38.6 ps   +2.8 ps
operand vector, sequencer to every lane         +129.3 ps  +96.1 ps
==============================================  =========  ==========

The operand vector now crosses the whole lane span from the east end, and
its worst lane is lane 3 with +129.3 ps at placement (lane 5 has +219.8 ps).
Release 2.2 had +70.9 and +57.7 ps on the transport, +58.9 and +29.2 ps on
the loop and +163.6 and +141.9 ps on the operand vector (its layout rebuilt
from commit 6de2ddc). The loop loses most after the tree, with the cells of the lane-sum
tree and the accumulators spread from x = 27.7 to 179.1 um. Repair after
the tree closes it, and sign-off's slack check on run 23's layout reads +16.9
ps setup at SS, at an input port path of the ingest unit. No register stage
is needed, so the power step (42 cycles) and the weight set budget at 8
lanes stay as simulated.
The derivative's layout reads constraints/flow_l8.sdc after the block's
flow constraints. It bounds the paths from ``rst_n`` through the reset
bypass select by the 10 ns shift period in place of one clk period, since
these paths exist only in test mode. With the bound of one period, repair
built a reset tree of some twenty stages that still missed by 141 ps and
gave up on the control units' paths with it. Sign-off times both modes with
their own constraints, which this file does not change.

**Power grid.** The derivative takes release 2.1's grid, centred on its
wider core, with 12 M9 strap pairs in place of 11. The sign-off ir check
reads 0.81% on VDD and 0.76% on VSS on the layout of 2.2, and 0.67% (4.67
mV, at a clock buffer of the sequencer in lane 4's column) and 0.66% (4.65
mV) on that of 2.3 (run 23), within the block's share of 2.1%. The control
units at the denser east end did not make it worse.

**Spares.** The spare plan carries over by query: the 20 um grid over the
larger core, three groups at each update adder and one group per 4,000
cells of the control units give 116 groups and 1,740 spare cells (1.66% of
the cells) on the layout of 2.2, and 117 groups (60 on the grid, 48 at the
update adders, 9 at the east end) and 1,755 cells (1.62%) on that of 2.3,
each group with a plain flip-flop on the ungated ``clk`` tree.

1.5 GHz speed grade
-------------------

``plumbline_1g5`` is the 4-lane block at 1.5 GHz (``clk`` at 666.6 ps) on
release 2.1's outline, macros and pins, so that the chip can take it in
place of ``plumbline`` without a floorplan change. The RTL, the bench and
the port budgets in absolute time are those of ``plumbline``. The period is
a setting of each configuration: its design file gives the ``clk`` period,
every sign-off mode passes it to the constraints as ``CLK_PERIOD_PS``, and
``make`` exports it to synthesis, the layout and the project's own timing
and power scripts. The configuration reader fails when a mode's setting and
the design file disagree. Every bound of one ``clk`` period follows the
setting: the crossings in both modes and the reset ports into their first
synchronizer stage. The paths from ``rst_n`` through the reset bypass
select exist only in test mode, and the speed grade's flow constraints bound
them by the derivative's shift bound (constraints/flow_1g5.sdc).

The period takes 74.1 ps from every path, so the port paths keep their
absolute budgets and lose that much of their share inside the block:

=========  ===========  =========================
Interface  Port budget  Inside the block at SS
=========  ===========  =========================
channel    330 ps       314.6 ps
schedule   300 ps       344.6 ps
weights    370 ps       274.6 ps
=========  ===========  =========================

Each share is the period less the budget and the 22 ps setup uncertainty.

**Measured before the first layout.** ``make path-classes`` times the worst
path to every endpoint at SS with the constraints of operation and sorts
the endpoints into classes by start unit and end unit. Paths into or out of
a memory macro form classes of their own. On release 2.1's routed layout
(DEF 05fa2c3c, the sign-off parasitics of its release run) at 740.7 ps the
worst slack is +34.0 ps, as in sign-off. At 666.6 ps it is -40.1 ps, with a
total of -4,133 ps over 231 of 32,649 endpoints:

==========================  =======  ========  =====  =====  ====  =====  ====
Class                       Failing  Worst ps  Depth  Cell   Wire  Skew   CRPR
==========================  =======  ========  =====  =====  ====  =====  ====
out_unit to out_unit        37       -40.1     19     655.6  5.6   -40.8  33.9
weights port to out_unit    136      -37.6     8      220.0  21.3  --     --
channel port to ingest      6        -31.4     6      132.6  19.7  --     --
pm_seq to arith_unit        2        -23.1     14     617.1  2.5   -40.6  9.8
pm_seq to pm_seq            11       -22.1     16     631.7  2.4   -41.3  25.8
scalar_unit to scalar_unit  27       -21.7     20     624.8  8.1   -45.2  29.0
lane to lane                7        -20.8     15     591.0  13.8  -42.6  9.8
arith_unit to arith_unit    4        -8.5      12     614.1  3.4   -44.4  36.0
out_unit to regfile         1        -3.3      19     607.5  2.5   -31.4  9.8
memory writes, worst        0        +50.0     9      504.3  15.9  -34.2  9.8
memory reads, worst         0        +271.3    1      288.6  26.1  -51.7  9.8
==========================  =======  ========  =====  =====  ====  =====  ====

Depth counts the combinational cells of the worst path of the class, cell
and wire are its delays in ps, and skew is the capture arrival less the
launch arrival before the reconvergence credit (CRPR). Cells make 87 to 95%
of every failing path, wires at most 13%, and the net skew after the credit
is -7 to -35 ps. The worst memory write is the sequencer into the output
buffer macro (+50.0 ps), and lane 0 into the write data of a covariance
macro follows at +79.8 ps. The plan's -27 ps for that path was estimated
from release 1.0; release 2.1's floorplan gave it more room. The memory
reads keep +271 ps or more.

The RTL synthesized at 666.6 ps (71,083 cells, 0.3% more area than at
740.7 ps) times at +46.9 ps with ideal clocks and no wires, its worst path
in the scalar unit. Every class of the table therefore has room in its
logic before the layout. What the layout takes is the scan flops, the clock
skew and, on the port paths, the hold buffers and the clock gates:

- The weights port class carries two hold buffers (62 ps) on ``wgt_tready``
  ahead of its fan-out to 136 registers of the output unit. Hold repair put
  them on the shared trunk, where release 2.1 had setup slack to spare.
- The channel port class ends at the enable of the ingest's beat-slot clock
  gate, whose clock arrives 130 ps before the mean arrival that the port
  budget counts from, and whose setup time in its RVT cell is 63.6 ps (41
  ps in LVT, 34 ps in SLVT at the same slew).

**Decisions.** Every failing class is closed by the flow, and no RTL change
is planned:

==========================  ==============================================
Class                       Closed by
==========================  ==============================================
register to register        synthesis at 666.6 ps, SLVT on the worst
                            paths, repair after placement, the tree and
                            global routing
weights port to out_unit    hold repair after setup repair, so that hold
                            buffers go on the branches that need them
channel port to ingest      clock gates in LVT, like the flops and the
                            tree, and repair of the enable path
memory writes and reads     no change; reported apart in every record,
                            since the macros' views are typical only
==========================  ==============================================

A class that the flow leaves short is fixed in the RTL under a
configuration parameter whose default keeps the released structure, and
the record gives the reason and the cost in cells and cycles.

**Layout.** The speed grade takes release 2.1's floorplan, macros, pins,
grid, spare plan and tree plan. Its flow settings (flow/config_1g5.mk) add
three things to the block's: the clock gates in LVT, with the ingest's four
beat-slot gates in SLVT, a repair margin of 30 ps after placement, which
covers what the tree took from the derivative's worst groups, and a margin
of 15 ps in the repair after the tree. The first attempt that kept these
settings met every class after the tree and its repair (+5.6 ps with the
placement estimates), left no global-route overflow, and timed at +27.8 ps
setup at SS and +8.8 ps hold at FF in sign-off's slack check. No RTL
change was needed, so the released configurations keep their structure and
netlists. runs/release-3.0.rst lists the attempts by class.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit 0074478, after the bench, the
units' own tests and the weight set budgets passed on it. The outline of
release 2.0 is derived from the first synthesis of that RTL and stays fixed
from then on. A later change to the RTL needs a reason from a report, a
review or a failing test, and the run record that follows it names that
reason.

Release 1.2 changed the frozen RTL of release 1.1 once, for the symmetric
clamp of the rank-1 update, whose reason was the known weakness that a
covariance at full scale was Hermitian only to one LSB. It was made in metal
and vias on the layout of release 1.1, whose base was built from the RTL
with that change reversed (runs/eco-1.2.rst). Release 2.0 is a new layout
from the RTL on every layer, so it has no base and no metal-only stage.
