Interface
=========

This section specifies what is seen at the ports of ``plumbline`` and in its
registers, fully enough to verify the block from outside. The arithmetic is
in :doc:`plan`.

Ports
-----

=================  =====  =====  ========  ====================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ====================================
``clk``            in     1                core clock, 740.7 ps
``rst_n``          in     1                core reset, asynchronous, active low
``apb_clk``        in     1                APB clock, 10 ns
``apb_rst_n``      in     1                APB reset, asynchronous, active low
``chan_tvalid``    in     1      clk       channel report beat valid
``chan_tready``    out    1      clk       channel report beat accepted
``chan_tdata``     in     128    clk       four complex elements
``chan_tdest``     in     5      clk       group of the report
``chan_tlast``     in     1      clk       last beat of a report
``sched_valid``    in     1      clk       schedule command valid
``sched_ready``    out    1      clk       schedule command accepted
``sched_data``     in     64     clk       schedule command
``wgt_tvalid``     out    1      clk       weight beat valid
``wgt_tready``     in     1      clk       weight beat accepted by the sink
``wgt_tdata``      out    128    clk       four complex weight elements
``wgt_tdest``      out    5      clk       group of the weight vector
``wgt_tlast``      out    1      clk       last beat of a weight set
``apb_psel``       in     1      apb_clk   APB4 select
``apb_penable``    in     1      apb_clk   APB4 enable
``apb_pwrite``     in     1      apb_clk   APB4 write
``apb_paddr``      in     12     apb_clk   byte address
``apb_pwdata``     in     32     apb_clk   write data
``apb_pstrb``      in     4      apb_clk   write byte strobes
``apb_prdata``     out    32     apb_clk   read data
``apb_pready``     out    1      apb_clk   transfer complete
``apb_pslverr``    out    1      apb_clk   transfer error
``scan_en``        in     1                scan shift enable
``test_mode``      in     1                test mode, 0 in operation
``scan_in``        in     16               scan chain inputs
``scan_out``       out    16               scan chain outputs, 0 unless test_mode
=================  =====  =====  ========  ====================================

Every output is driven from a register, ``apb_prdata`` and ``scan_out``
aside. A transfer on the valid/ready interfaces takes place at a rising edge
of ``clk`` at which both valid and ready are high. A sender must hold valid
and its data until the transfer, as in AXI4-Stream.

Channel reports
---------------

A report is four beats. Beat b carries elements 4b to 4b+3, element 4b+e in
``chan_tdata[32e+31:32e]`` with I in the low 16 bits and Q in the high 16
bits, both Q1.15. ``chan_tdest`` carries the group and must be equal on all
four beats, and ``chan_tlast`` marks the fourth.

The beats between two beats with ``chan_tlast`` high form a packet. A packet
of exactly four beats with one ``chan_tdest`` is a report and is applied to
its group (:doc:`plan`, rank-1 update). Any other packet is discarded whole,
up to and including its last beat, and counts once in ``REPORT_ERRORS``.
A packet may be longer than four beats; its beats are accepted and dropped
until ``chan_tlast``. A packet whose ``chan_tdest`` changes on any beat, the
last included, is malformed, and it is counted when its last beat is
accepted. A core reset drops a partly received report, and the beats of it
that follow the reset form a packet of their own.

``chan_tready`` is a register. It is high in a cycle exactly when, in the
cycle before, the core was out of reset, no command was held in its first
phase, no complete report was waiting or being applied, and no report's
last beat was transferred. It is therefore low from the cycle after a
report's last beat until one cycle after its update pass ends, low from
the second cycle after a valid command's handshake until one cycle after the
command's first phase ends, and in the second and third cycles after a
rejected command's handshake. It stays high while a malformed packet is
being dropped.

Schedule commands
-----------------

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
31:0       mask    bit g schedules group g
47:32      power   total transmit power P, unsigned Q0.16
63:48      noise   noise power N, unsigned Q0.16
=========  ======  ===================================================

A command whose mask has no bit set or more than 16 bits set, or whose
noise is zero, is rejected. A total power of zero is valid and gives a set
of zero vectors. It is accepted by the handshake, has no other
effect and counts once in ``COMMAND_ERRORS``. A valid command counts in
``COMMANDS`` and produces exactly one weight set.

``sched_ready`` is a register. It is high in a cycle exactly when, in the
cycle before, the core was out of reset, no command handshake took place,
no command was in its first phase, the output unit had finished scaling the
previous set and the output buffer half that the next set will fill had sent
its last beat, no report was waiting or being applied, and no beat with
``chan_tlast`` was transferred. After any handshake it is low for at least
two cycles, in which a rejected command is decided. Because ``chan_tready``
and ``sched_ready`` rise together after a pass, and a report needs four
beats, a waiting command is accepted before any report whose first beat has
not been transferred.

Weight sets
-----------

A weight set holds one vector for each scheduled group, in ascending group
order. Each vector is four beats in the report's format, with its group on
``wgt_tdest``. ``wgt_tlast`` is high on the last beat of the set and low on
every other beat. A void group, or one that received no power, gets a vector
of zeros. Sets leave in the order of their commands. ``wgt_tvalid`` is low
whenever ``rst_n`` is low (`Resets`_), so no beat is transferred at an edge
that sees ``rst_n`` low, and a set in progress when ``rst_n`` asserts is
abandoned.

Ordering
--------

Reports, commands and register writes meet on the covariances and the
configuration. The outcome is fixed by the handshakes as follows.

* A report whose last beat is transferred in an earlier cycle than a
  command's handshake is applied before that command's first phase, so the
  command sees it. A report whose last beat is transferred in the same cycle
  as the command's handshake, or later, is applied after the command's first
  phase.
* The forgetting factor k is read when an ingest pass starts. N_pm and N_s
  are read when a command is accepted. A write that completes on the APB
  side takes effect from the next pass or command that starts after it; a
  pass or command that starts before the transfer's setup phase is
  unchanged, one that starts after PREADY sees the new value, and one that
  starts during the transfer may see either.
* A read of a counter while it changes returns either value.
* Two APB accesses never overlap: the bridge holds the next access (PREADY
  low) until the previous one has been acknowledged in both domains.

Register map
------------

Registers are 32 bits wide at word addresses. ``apb_pstrb`` selects the
bytes that a write changes. An access to an address not listed below (an
address that is not a multiple of 4 included), or a write to a read-only
register, completes with PSLVERR and has no effect; a read then returns 0.
A write to ``CONFIG`` with no strobe set completes normally and changes
nothing. Every register is in the core domain and is reset by
the core reset.

=======  ====================  ====  =======================================================
Offset   Name                  Type  Contents
=======  ====================  ====  =======================================================
0x000    ``ID``                RO    0x504C4D42
0x004    ``CONFIG``            RW    see below
0x008    ``STATUS``            RO    see below
0x00C    ``REPORTS``           RO    reports applied, counted as each update pass ends
0x010    ``REPORT_ERRORS``     RO    packets discarded
0x014    ``COMMANDS``          RO    valid commands accepted
0x018    ``COMMAND_ERRORS``    RO    commands rejected
0x01C    ``SET_CYCLES``        RO    cycles of the last completed set
0x020    ``EMPTY``             RO    bit g: group g has completed no update pass since reset
0x024    ``VOID``              RO    bit g: group g was void in the last set
=======  ====================  ====  =======================================================

Counters are 32 bits, start at 0 after a core reset and wrap.
``SET_CYCLES`` and ``VOID`` read 0 after a core reset.
``SET_CYCLES`` counts ``clk`` cycles from a valid command's handshake to the
handshake of its set's last beat (the last beat's handshake edge less the
command's), and is written when that beat is transferred. ``VOID`` is written when a set's first phase ends and holds the
groups that the set scheduled and found void (empty, zero vector or zero own
gain).

``CONFIG`` fields:

=====  ======  =====  =============================================
Bits   Field   Reset  Meaning
=====  ======  =====  =============================================
3:0    k       4      forgetting factor of the rank-1 update
11:8   npm     8      power-method steps N_pm, 1 to 8
19:16  ns      8      power-balancing iterations N_s, 1 to 8
=====  ======  =====  =============================================

A value of 0 written to ``npm`` or ``ns`` is stored as 1, and a value above
8 is stored as 8. The clamp applies only to a field whose byte is written.
Other bits read 0.

``STATUS.ingest`` is high from the operand load of a pass to its end, and a
report waiting in the buffer does not set it. ``STATUS.command`` is high
from two cycles after a valid command's handshake to the set's last beat,
and covers two sets in flight. A rejected command never sets it.

``STATUS`` fields:

====  ============  ===========================================
Bit   Name          Meaning
====  ============  ===========================================
0     ingest        an ingest pass is running
1     command       a command is being processed (first phase
                    to the set's last beat)
====  ============  ===========================================

APB bridge
----------

The bridge runs on ``apb_clk``. In the access phase of a transfer it raises
a request level that is synchronized into ``clk``. The core performs the
access on the register file, loads the read data into a holding register,
and raises an acknowledge level that is synchronized back. The bridge then
completes the transfer (PREADY high for one cycle) and drops the request,
and the core drops the acknowledge when it sees the request low. Address,
write data, strobes and read data are held stable while a request is open.
A transfer takes about 6 ``apb_clk`` cycles.

Resets
------

``rst_n`` resets the core domain: the datapath, the covariances' empty
flags, the register file, the counters and the core side of the bridge.
``apb_rst_n`` resets the APB side of the bridge only. Each domain's reset
state is synchronized into the other.

* While the core is in reset, an APB access completes after three access
  cycles with PSLVERR, read data 0 and no effect (the bridge must see the
  core's reset state in two access cycles running). An access whose setup
  phase starts on or after the first ``apb_clk`` edge after ``rst_n`` rises
  is served normally once the synchronizers release.
* ``wgt_tvalid`` falls as ``rst_n`` asserts, without a ``clk`` edge, at
  power-up too, and stays low until the core has left reset.
* ``chan_tready`` and ``sched_ready`` follow the synchronized reset. They
  can be high, and take a transfer, at the first three ``clk`` edges that see
  ``rst_n`` low, and are low from the fourth until the core has left reset.
  The rest of the core enters reset one cycle after them, so a transfer they
  take is never taken by logic that is being reset.
* A core reset abandons an open APB request on both sides. The core's
  read-data holding register has no reset and loads only on a new request,
  so a core reset never changes it while the bridge samples it. After its
  reset the core acts on a request only once it has seen the request low,
  so an access is never performed twice.
* ``apb_pready`` is low while the bridge is in reset. A bridge reset abandons
  an open request without ``apb_pready``, so the master must start the
  transfer again; the core performs the abandoned access at most once, and
  its acknowledge is ignored.
* A transfer that ends with PSLVERR returns ``apb_prdata`` = 0. The read
  data of a write are don't-care. ``apb_pstrb[3]`` and the strobes of a read
  are ignored.
* A core reset in the middle of an ingest pass leaves that group empty. A
  core reset discards the report buffer, any command in progress and any
  set not yet streamed.

The minimum reset lengths, counted from the assertion of the port:

=============  ===========================================================
Reset          Minimum length
=============  ===========================================================
``rst_n``      4 ``apb_clk`` periods and 16 ``clk`` periods, whichever is
               longer
``apb_rst_n``  4 ``apb_clk`` periods and 16 ``clk`` periods, whichever is
               longer
=============  ===========================================================

Four ``apb_clk`` periods let the other domain's synchronizer (two flops)
see the reset and drop an open request. Sixteen ``clk`` periods cover the
three-flop reset synchronizer, the clock gate latch and the two gated edges
that the forced gate enables need, with margin. Every access in the first
``apb_clk`` or ``clk`` cycle after a reset ends is served normally once the
synchronizers release, that is the first transfers may see ready low for a
few cycles.
