.. ===========================================================================
.. spec.rst  Muntjac-SIC specification
.. ===========================================================================

===========================
Muntjac-SIC Specification
===========================

1 Design
========

Muntjac-SIC cancels the residual self-interference of four receive ports of
an SBFD radio unit. After the first-stage canceller, each port delivers per
subcarrier a residual sample ``y`` and its leakage reference ``r``. The block
makes up to three passes over each uplink-subband OFDM symbol of up to 960
subcarriers in 80 resource blocks (RB), and delivers the equalized, combined
subcarrier ``z`` of the last pass.

The block is implemented in ASAP7 at a core clock of 1.0 GHz at the SS corner
(0.63 V, 100 C). It is hierarchical: four identical hardened partitions
(``sic_part``) each own 20 RBs, and the top level (``muntjac_sic``) distributes
samples, sequences the passes, merges the output and holds the register ring,
the IEEE 1149.1 test access port (TAP) and the memory BIST (MBIST) controller.

RB ownership is interleaved. Global RB ``r`` belongs to partition ``r mod 4``
as local RB ``r div 4``. A partial subband of ``NUM_RB`` blocks is shared
evenly, and the four partitions work on adjacent RBs at the same time. Partition
``q`` owns ``ceil((NUM_RB - q) / 4)`` RBs of a symbol, which may be zero.

Ports, registers and TAP instructions are specified in the interface
specification. This document gives the algorithm, the timing of the block and
its modes, and the physical plan.

2 Algorithm
===========

2.1 Word formats
----------------

All values are two's complement. The formats below are used in every
partition and in the reference model.

=====================  ======  ================  ===============================
Quantity               Bits    LSB weight        Source
=====================  ======  ================  ===============================
``y``, ``r`` (I, Q)    12      2^-11             sample beat
``w``, ``h`` (I, Q)    16      2^-14             coefficient word
``c`` (I, Q)           20      2^-18             coefficient memory
``c16`` (I, Q)         16      2^-14             ``c >>> 4``
``e1``, ``e2`` (I, Q)  14      2^-11             datapath
``z`` (I, Q)           16      2^-11             datapath, output
``x`` (I, Q)           12      2^-11             slicer
``acc`` (I, Q)         32      2^-22             correlator
``step``               8       2^-8, unsigned    register ring
=====================  ======  ================  ===============================

Two helper functions are used. ``rnd(v, s) = (v + 2^(s-1)) >>> s`` rounds half
up, with an arithmetic shift. ``sat(v, n)`` clamps ``v`` to
``[-2^(n-1), 2^(n-1) - 1]``. All products and sums are exact before ``rnd``.

2.2 One pass
------------

For subcarrier ``k`` of local RB ``b``, port ``p`` (0 to 3) and pass ``n`` the
partition computes the steps below. Complex products are written out for the
I part, and the Q part follows the usual rule.

========================  ===================================================================
Step                      Operation
========================  ===================================================================
Leakage removal           ``e1 = sat(y - rnd(c16[b,p] * r, 14), 14)``
Port combining            ``z = sat(rnd(sum over p of w[b,p] * e1[p], 14), 16)``
Slicing                   ``x = slice(z, QAM)``, I and Q alike
Uplink regeneration       ``u = rnd(h[b,p] * x, 14)``
Cleaned residual          ``e2 = sat(e1 - u, 14)``
Correlation               ``acc[b,p] = sum over the 12 subcarriers of conj(r) * e2``
Update                    ``c[b,p] = sat(c[b,p] + rnd(step[n] * acc[b,p], 12), 20)``
========================  ===================================================================

Every subcarrier of RB ``b`` in pass ``n`` uses the ``c[b,p]`` that was in
effect when the pass began the RB. The update is written back after the RB and
is read by pass ``n + 1``, or by pass 1 of the next symbol. The update is made
in every pass, the last one included, and also when the output is disabled.
The estimate therefore carries over from symbol to symbol until a leakage
clear.

The conjugate product of the correlation is
``acc_i += r_i * e2_i + r_q * e2_q`` and ``acc_q += r_i * e2_q - r_q * e2_i``.
It needs no saturation, because the sum of 12 products stays below 2^29.

2.3 Slicer
----------

The QAM order field selects ``L`` levels per axis, ``L = 2^m`` with ``m`` from
1 (QPSK) to 4 (256-QAM). The points lie at odd multiples of ``D = 2^(11 - m)``
LSBs, so the largest point is ``(L - 1) / L`` of full scale. Each axis is
sliced as ``a = z >>> (12 - m)``, ``level = clamp(2a + 1, -(L - 1), L - 1)``
and ``x = level * D``. A value of ``z`` on a decision boundary goes to the
point above it.

The QAM field of the register ring is coded as follows.

=========  ==========  =====  =====
QAM field  Order       m      D
=========  ==========  =====  =====
0          QPSK        1      1024
1          16-QAM      2      512
2          64-QAM      3      256
3          256-QAM     4      128
=========  ==========  =====  =====

2.4 Leakage clear
-----------------

A leakage clear is applied once, at the first symbol of the slot that takes
the register update which carries it. Each partition then sets a zero flag for
each of its 20 local RBs. While a flag is set, the ``c`` of that RB reads as
zero in every port. An update written by that symbol or a later one clears the
flag, and an update still in flight from an earlier symbol leaves it set. An
RB beyond the slot's ``NUM_RB`` keeps its flag until a later slot writes it.

2.5 Missing subcarriers
-----------------------

A symbol closed early by ``smp_last`` (section 4.3) is still processed over
its ``NUM_RB`` blocks. Each subcarrier that was not delivered is taken as
``y = r = 0``. Its output is ``z = 0``, and it adds nothing to ``acc``.

3 Memories
==========

3.1 Macros
----------

The block holds 22 single-port macros of the platform. Each is placed inside a
project wrapper that also holds its MBIST collar and asserts at most one access
a cycle.

==============================  =========  ====================================================
Memory                          Count      Contents
==============================  =========  ====================================================
Symbol buffer ``fakeram_256x128``  4 a partition  Banks 0 and 1, each as macro A (ports 0, 1) and macro B (ports 2, 3)
Coefficient ``fakeram_256x64``  1 a partition  Two ``{w, h}`` banks and the ``c`` words
Staging ``fakeram_256x64``      2 at the top  The next set's 320 ``{w, h}`` words
==============================  =========  ====================================================

3.2 Symbol buffer
-----------------

Word ``a`` of a bank holds local subcarrier ``a`` (0 to 239), local subcarrier
``12b + j`` being subcarrier ``j`` of local RB ``b``. Macro A holds bits
``[95:0]`` of the sample beat (ports 0 and 1), macro B bits ``[191:96]`` (ports
2 and 3), in the same bit order. Bits ``[127:96]`` are written as zero.

At two lanes a pass reads macro A in one cycle and macro B in the next, so the
two lanes take ports 0 and 1, then ports 2 and 3 of the same subcarrier. A
subcarrier takes 2 cycles, an RB 24 cycles and a pass ``24 x RBs`` cycles.

Pass 1 of a symbol may run while its bank is still being loaded. The loader
splits each beat into its A and B halves and queues each half for its macro.
A half is written in a cycle in which no pass reads that macro. The queue
holds 8 beats, enough for the 12-beat burst of one RB while pass 1 reads the
bank at full rate. The load pointer of a bank counts subcarriers whose two
halves are both written. Passes 2 and 3 and the loading of the other bank
never use the same macro.

3.3 Coefficient memory
----------------------

The coefficient memory of a partition is addressed as below. Local word ``i``
is ``4b + p`` for local RB ``b`` and port ``p``.

==========  ============  ===============================================
Addresses   Contents      Word
==========  ============  ===============================================
0 to 79     Bank 0        ``{h_q, h_i, w_q, w_i}``, 16 bits each
80 to 159   Bank 1        as bank 0
160 to 239  ``c``         ``c_i`` in ``[19:0]``, ``c_q`` in ``[39:20]``, zero above
==========  ============  ===============================================

A pass reads the four ``{w, h}`` words and the four ``c`` words of an RB, and
writes the four updated ``c`` words, which is 12 accesses in the 24 cycles of
an RB. Writes of the staging copy take the free cycles.

3.4 Coefficient staging
-----------------------

Staging macro ``m`` holds the words of partitions ``2m`` and ``2m + 1``. Word
``coef_addr = 4r + p`` of global RB ``r`` lies in macro ``(r mod 4) div 2`` at
``80 x (r mod 2) + 4 x (r div 4) + p``. The copy reads each macro once
through, alternating between its two partitions, so each partition receives a
word every second cycle and the copy takes at least 160 cycles.

3.5 Coefficient sets and banks
------------------------------

A coefficient set is complete when the word with ``coef_last`` is accepted.
The rules below decide where a set goes and when it is used. Each in-flight
symbol carries the ``{w, h}`` bank that it uses in its context.

1. A complete set in staging is copied into the bank that is not current,
   once no loading or processing symbol's context selects that bank and no
   earlier copied set waits there. ``coef_ready`` stays low from
   ``coef_last`` until the copy has finished.
2. At a slot start (the beat with ``smp_slot``), if a set has been completed
   since the last slot start, the slot takes it. If its copy has not finished,
   ``smp_ready`` is held low until it has, and the bank select then flips.
   Otherwise the slot keeps the current bank.
3. A set is valid once copied. After a core reset or an MBIST run both banks
   are invalid.

4 Operation
===========

4.1 Symbols and slots
---------------------

Samples arrive in ascending subcarrier order, one subcarrier a beat, and
``smp_last`` marks the last beat of a symbol. ``smp_slot`` marks the first beat
of a slot. When the first beat of a symbol is admitted into a bank, the
applied ring values (``NUM_RB``, pass count, QAM order, the three step sizes,
the leakage clear and the output enable) and the ``{w, h}`` bank select are
copied into the context of that bank. The loader, sequencer, slicer,
correlator update and merge each use the context of the symbol that they work
on.

After a core reset or an MBIST run, beats are accepted and discarded until a
beat with ``smp_slot``.

4.2 Admission rule
------------------

A symbol loads into the bank that the last-but-one symbol used. Its first beat
is accepted when both conditions hold:

* its bank is free, that is every pass of the symbol before has finished
  reading it;
* no symbol is in flight, or the symbol in flight has at most 600 cycles
  (``ADMIT_LEAD``) of its schedule left. The schedule counts
  ``passes x 24 x ceil(NUM_RB / 4)`` cycles from the start of its pass 1.

The lead of 600 cycles lies between the two bounds that the sustained
workload sets. Partition 3 receives the last RB of a full symbol 960 cycles
after admission and writes it about 20 cycles later, while pass 1 reads it 456
cycles after its start. The lead must therefore be at least about 525 cycles,
or pass 1 stalls. The latency from the last sample to the last output is about
``lead + 480 + 40`` cycles, so the lead must be below about 940 cycles.

The remaining beats of an admitted symbol are accepted every cycle.

4.3 Symbol close
----------------

A symbol closes at its ``NUM_RB x 12``-th beat. A beat with ``smp_last``
before that closes it early. Subcarriers not delivered are taken as zero
(section 2.5) and the sticky ``SMP_ERR`` status bit is set. If the
``NUM_RB x 12``-th beat comes without ``smp_last``, the symbol closes there,
``SMP_ERR`` is set, and later beats are accepted and discarded up to and
including the next beat with ``smp_last``. No pass waits for samples after a
close.

4.4 Passes
----------

Each partition runs the passes of a symbol back to back in its own time, and
the top queues pass commands ahead, so there is no gap between passes. A pass
issues the RBs of the partition in ascending order, one every 24 cycles, and
the datapath behind the issue never stalls. An RB is issued only when:

* in pass 1, the load pointer of its bank covers the RB, or the symbol is
  closed and every delivered beat is written;
* the update of the same RB from the pass before (of the same or the previous
  symbol) is written;
* in the last pass with the output enabled, 12 reorder-buffer credits are
  free.

The second condition holds the next pass only when a partition owns so few
RBs that a pass is shorter than the update latency.

4.5 Output
----------

The output carries ``z`` of the last pass in ascending subcarrier order, two
subcarriers a beat, with ``out_last`` on the last beat of the symbol. The
subcarriers of one RB come from one partition. The top holds a reorder buffer
of 36 subcarriers per partition (``REORDER_DEPTH``) and returns a credit for
each subcarrier it sends. A symbol whose context has the output disabled
produces no beat.

The output is enabled for a symbol when its ``{w, h}`` bank is valid and a
leakage clear has taken effect since the last core reset or MBIST run.

4.6 Latency and throughput
--------------------------

At two lanes a symbol of 80 RBs and three passes occupies the partitions for
1,440 cycles, which is the sustained symbol period. The latency budget from
the last sample in to the last subcarrier out is ``3 x 960 / LANES + 20``
cycles, 1,460 at two lanes. The plan for a full symbol in the sustained
workload is given below.

=================================================  =======
Segment                                            Cycles
=================================================  =======
Last sample to its buffer write                    20
Rest of pass 1 after the last sample (lead 600)    120
Passes 2 and 3                                     960
Read to combined output                            16
Reorder wait, merge and output register            24
Total                                              1,140
=================================================  =======

4.7 Lanes
---------

``LANES`` of ``sic_part`` is 1 or 2, and elaboration stops on any other value.
The sample port brings one subcarrier a cycle and the output port takes two a
beat. At three or four lanes pass 3 would produce more than two subcarriers a
cycle, so the latency limit of 980 or 740 cycles could not be met, and three
lanes cannot split four ports evenly. The default is 2 and the top never
overrides it.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The three clocks are mutually asynchronous. Every crossing goes through a
wrapped two-stage synchronizer or a handshake with held data.

==============  ==========  ==================  =================================================
Clock           Port        Period              Domain
==============  ==========  ==================  =================================================
``clk``         ``clk``     1.0 ns (10 ns shift)  Datapath, distribution, merge, sequencer, MBIST
``ring_clk``    ``ring_clk``  10 ns             Register ring
``tap_tck``     ``tap_tck``   40 ns             TAP controller and its data registers
==============  ==========  ==================  =================================================

5.2 Register transfer
---------------------

A ``ring_update`` copies the ring's configuration bits into a held register
and raises a request. The core samples the held data after two synchronizer
stages, raises its acknowledge, and the request and acknowledge then fall in
turn. Both ends are idle in reset, and the held register is never reset, so a
transfer is applied whole or not at all. A ``ring_update`` during a transfer
is kept and starts the next transfer when the handshake is idle.

The core keeps the last transfer as the pending values. They are applied to
the first symbol of the next slot. After a core reset the core asks the ring
for a full copy, and ``smp_ready`` and ``coef_ready`` stay low until it has
arrived.

5.3 Resets
----------

Each domain has its own active-low reset pin. ``rst_n`` and ``ring_rst_n``
pass a two-stage synchronizer and drive synchronous resets. ``tap_trst_n``
clears the TAP controller, its instruction register and the MBIST control
bits asynchronously. The effect of each reset alone and its minimum length are
given below.

==============  ==========================  ===================================================================
Reset           Minimum length              Effect alone
==============  ==========================  ===================================================================
``rst_n``       16 ``clk`` cycles           Core and partitions idle, symbols and sets in flight dropped, both banks and the leakage estimate invalid, ring copy requested, MBIST aborted
``ring_rst_n``  4 ``ring_clk`` cycles       Ring shift register and shadow back to defaults, applied values unchanged until the next update
``tap_trst_n``  10 ns                       TAP in Test-Logic-Reset, MBIST start cleared, so a running MBIST run aborts
==============  ==========================  ===================================================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the MBIST start must return to 0 before a new run can start.

5.4 Modes
---------

The modes below are timed separately.

============  ===========================================================
Mode          Setup
============  ===========================================================
``func``      ``test_mode = 0``, ``scan_en = 0``, all clocks at speed
``shift``     ``test_mode = 1``, ``scan_en = 1``, ``clk`` and ``ring_clk`` at 10 ns in phase
``capture``   ``test_mode = 1``, ``scan_en = 0``, ``clk`` at 1.0 ns
``mbist``     ``test_mode = 0``, MBIST started from the TAP, ``clk`` at 1.0 ns
============  ===========================================================

6 Test
======

6.1 Scan
--------

Scan has 16 chains at the block pins. Each partition has four chains, and top
chain ``i`` is partition ``i div 4``'s chain ``i mod 4`` followed by a segment
of top flops. Chains are placement ordered and balanced within 1 %. A
``DLLx1`` lockup latch sits at each partition-to-top and clock-domain
crossing of a chain. The TAP controller and its registers stay out of the
chains, and no chain ends on a synchronizer's first stage.

6.2 MBIST
---------

The MBIST controller runs March C- with three data backgrounds (solid,
checkerboard and LFSR) on all 22 memories in parallel, 256 words each. The
elements are as follows.

::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

The controller broadcasts the operation, address, 16-bit pattern and inversion
to the collars. A collar writes its 16-bit pattern repeated over the word,
inverted when asked, and compares a registered copy of the read data one cycle
after the read. It keeps a sticky fail flag and the first failing address.

=============  ==============================================================
Background     Pattern at address ``a``
=============  ==============================================================
Solid          ``0x0000``
Checkerboard   ``0x5555``, inverted at odd ``a``
LFSR           16-bit LFSR ``x^16 + x^14 + x^13 + x^11 + 1``, one step per address
=============  ==============================================================

The LFSR starts from ``0xACE1`` at address 0 and steps once per address going
up. Descending elements step it backwards with the reciprocal polynomial, as in
In-Array BIST Scheme for the Embedded RRAM Array, section III. A march of
three backgrounds takes ``3 x 10 x 256`` operations, about 7,700 cycles.

A run is started from the TAP (interface specification, section 5). The core
first flushes: both input ports go not ready, partial symbols, passes, queued
sets and the merge are dropped, and an output beat already offered is kept
stable until it is taken. The run then starts. A run that completes or is
aborted leaves the memories holding test patterns, so both coefficient banks,
the staging set and the leakage estimate are marked invalid and the sticky
``BIST_DIRTY`` status bit is set. After the run, beats are discarded until
``smp_slot``, and the output stays off until a complete set and a leakage
clear have taken effect at a slot start.

7 Physical Plan
===============

7.1 Floorplan
-------------

The die is a 1.6:1 rectangle. The four partitions stand in one row with 12 um
channels. A north strip carries the sample and coefficient buses west to east
over the partition tops, with one register stage per partition. A south strip
holds the sequencer, MBIST controller, ring, TAP, reset synchronizers and the
output merge, which runs east to the output pins. A west column holds the
input registers, the coefficient port and both staging macros.

Inside a partition the symbol-buffer macros stand upright in two columns at
the west and east edges, mirrored so that their pins face the central
datapath, with the coefficient memory at the foot of one column. Samples enter
at the north edge. Output, control, clock and scan pins sit on the south edge.

7.2 Clock and power
-------------------

The clock insertion limit is 595 ps from ``clk`` to any flop or macro, of
which 350 ps lies inside a partition, and skew is at most 100 ps. SRAM clock
pins hang on the register tree. The top flops are balanced to the partitions'
mean arrival.

The static IR-drop limit is 3 % per rail at 1.25 times the higher of the
sustained workload and an all-memory MBIST run. It is shared as 2.0 % at the
top and 0.4 % inside a partition. The bump array has a 50 um pitch with VDD
and VSS in alternate columns. Memories count 3.5 mW per ``fakeram_256x128`` and
2.0 mW per ``fakeram_256x64``.
