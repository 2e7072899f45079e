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
clear (section 2.4).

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

A leakage clear (``LEAK_CLEAR`` of a ring update) is taken by the first slot
start with a valid ``{w, h}`` bank (section 3.5), counting from the slot that
takes the update. It stays pending through slots whose bank is invalid, and
an update received while it is pending replaces it with its own
``LEAK_CLEAR``. The clear is applied once, at the first symbol of the slot
that takes it. Each partition then sets a zero flag for each of its 20 local RBs. While a flag is
set, the ``c`` of that RB reads as zero in every port. An update written by
that symbol or a later one clears the flag, and an update still in flight
from an earlier symbol leaves it set. An RB beyond the slot's ``NUM_RB`` keeps
its flag until a later slot writes it.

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

==================================  ==============  ===============================================================
Memory                              Count           Contents
==================================  ==============  ===============================================================
Symbol buffer ``fakeram_256x128``   4 a partition   Banks 0 and 1, each as macro A (ports 0, 1) and macro B (ports 2, 3)
Coefficient ``fakeram_256x64``      1 a partition   Two ``{w, h}`` banks and the ``c`` words
Staging ``fakeram_256x64``          2 at the top    The next set's 320 ``{w, h}`` words
==================================  ==============  ===============================================================

3.2 Symbol buffer
-----------------

Word ``a`` of a bank holds local subcarrier ``a`` (0 to 239), local subcarrier
``12b + j`` being subcarrier ``j`` of local RB ``b``. Macro A holds bits
``[95:0]`` of the sample beat (ports 0 and 1), macro B bits ``[191:96]`` (ports
2 and 3), in the same bit order. Bits ``[127:96]`` are written as zero.

A lane takes one port of one subcarrier a cycle. At one lane a pass reads
macro A for ports 0 and 1 and then macro B for ports 2 and 3, so a subcarrier
takes 4 cycles, an RB 48 cycles and a pass ``48 x RBs`` cycles. At two lanes
the lanes take ports 0 and 1 in one cycle and ports 2 and 3 in the next, so
``RB_CYCLES``, the cycles of one RB, is ``48 / LANES``. At either lane count a
pass reads each macro of its bank once for every subcarrier of its RBs.

Pass 1 of a symbol may run while its bank is still being loaded. The loader
splits each beat into its A and B halves and queues each half for its macro.
A half is written in a cycle in which no pass reads that macro. Each half has
its own slots, 8 at two lanes and 6 at one, which both banks share and which
are freed as they are written. Each bank keeps the order of its own beats, so
the beats of one bank never wait behind those of the other, and when both
banks have beats waiting the older bank's are written first. The load pointer
of a bank counts subcarriers whose two halves are both written. Passes 2 and
3 and the loading of the other bank never use the same macro.

The queue is sized for the two RBs that reach a partition back to back at a
symbol boundary: the last RB of a symbol whose bank pass 1 still reads, and
the first RB of the next symbol, which goes to the other bank. A pass holds a
macro of its bank every other cycle at two lanes and every fourth cycle at
one, so the 12 beats of the first RB leave at most 7 slots of a half taken at
two lanes and 4 at one. During the second RB each half writes one beat a
cycle, of either bank, so the count does not grow. A bank's next RB comes 48
cycles after its previous one (interface specification section 2), when the
queue has emptied. A randomized stress of the loader under these input rules
(``make loader-stress``, 4 seeds of 200,000 cycles at each lane count) took
at most 7 slots of 8 at two lanes and 4 of 6 at one.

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
   once no loading or processing symbol's context selects that bank. A set
   copied earlier and not yet taken by a slot is overwritten, so a slot
   always takes the newest complete set. ``coef_ready`` stays low from
   ``coef_last`` until the copy has finished.
2. A slot start (the beat with ``smp_slot``) takes the newest set that no
   slot has taken yet and whose ``coef_last`` was accepted on an earlier
   ``clk`` edge than the slot beat. A set whose ``coef_last`` is accepted on
   the same edge as the slot beat or later is left for the next slot. If the
   copy of a taken set has not finished, ``smp_ready`` is held low until it
   has, and the bank select then flips. A slot that takes no set keeps the
   current bank.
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
  ``passes x RB_CYCLES x ceil(NUM_RB / 4)`` cycles from the start of its pass 1,
  and what is left is never taken as less than the nominal length of its
  passes not yet started. A pass 1 that waits for samples therefore delays
  the next admission.

The lead of 600 cycles lies between the two bounds that the sustained
workload sets, at either lane count. Partition 3 receives the last RB of a
full symbol 960 cycles after admission and writes it about 20 cycles later,
while pass 1 reads it ``19 x RB_CYCLES`` cycles after its start. The lead must
therefore be at least about 525 cycles at two lanes and about 70 at one lane,
or pass 1 stalls. The latency from the last sample to the last output is about
``lead - 960 + 3 x 20 x RB_CYCLES + 60`` cycles, against a limit of
``60 x RB_CYCLES + 20``, so the lead must stay below about 920 cycles.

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
issues the RBs of the partition in ascending order, one every ``RB_CYCLES``, and
the datapath behind the issue never stalls. An RB is issued only when:

* in pass 1, the load pointer of its bank covers the RB, or the symbol is
  closed and every delivered beat is written;
* the update of the same RB from the pass before (of the same or the previous
  symbol) is written;
* in the last pass with the output enabled, 12 reorder-buffer credits are
  free.

The update of an RB is written 86 cycles after the RB is issued at one lane
and 60 cycles at two lanes, and reading its coefficients back for the next
pass takes 11 cycles more. The passes of a partition with fewer than 3 RBs
therefore start 97 cycles apart at one lane and 71 at two. With 3 or more RBs
a pass lasts at least 144 or 72 cycles, and the second condition does not
delay the next pass.

4.5 Output
----------

The output carries ``z`` of the last pass in ascending subcarrier order, two
subcarriers a beat, with ``out_last`` on the last beat of the symbol. The
subcarriers of one RB come from one partition. The top holds a reorder buffer
of 36 subcarriers per partition (``REORDER_DEPTH``) and returns a credit for
each subcarrier it sends. A symbol whose context has the output disabled
produces no beat.

The output is enabled for a symbol whose ``{w, h}`` bank is valid once a
leakage clear has been taken (section 2.4) since the last core reset or MBIST
run.

4.6 Latency and throughput
--------------------------

At one lane a symbol of 80 RBs and three passes occupies the partitions for
2,880 cycles, which is the sustained symbol period (1,440 at two lanes). The
latency budget from the last sample in to the last subcarrier out is
``3 x 960 / LANES + 20`` cycles, 2,900 at one lane. A symbol closed early by
``smp_last`` counts from the cycle in which its ``NUM_RB x 12``-th beat would
have been accepted at one beat a cycle, or from its ``smp_last`` beat if that
is later. The plan for a full symbol
in the sustained workload at one lane is given below.

=================================================  =======
Segment                                            Cycles
=================================================  =======
Last sample to its buffer write                    20
Rest of pass 1 after the last sample (lead 600)    600
Passes 2 and 3                                     1,920
Read to combined output                            16
Reorder wait, merge and output register            24
Total                                              2,580
=================================================  =======

4.7 Lanes
---------

``LANES`` of ``sic_part`` is 1 or 2, and elaboration stops on any other value.
The sample port brings one subcarrier a cycle and the output port takes two a
beat. At three or four lanes pass 3 would produce more than two subcarriers a
cycle, so the latency limit of 980 or 740 cycles could not be met, and three
lanes cannot split four ports evenly.

The value is the partition's default, taken from ``sic_pkg``, which the top
also reads for ``RB_CYCLES``. The top never overrides it. It was chosen at the
first synthesis to come nearest 25,000 cells per partition: the datapath alone
came to 44,935 cells at two lanes and 27,119 at one, and the rest of the
partition to about 12,500, so one lane (about 40,000 cells) is nearer than two
(about 57,000). Section 4.8 gives the measured size.

4.8 Size
--------

The first estimate was 25,000 cells a partition and 14,000 at the top. At
``LANES`` 1 the flow's synthesis gives the counts below (standard cells,
macros excluded, from the Yosys statistics of the synthesis that the routed
layouts of release 1.3, part-route-14 and top-route-18, were built from).
These are the corrected planned sizes of both levels.

=================  ========  ===========  ======  =====================  ==========================
Level              Estimate  Synthesized  Flops   Buffers and inverters  Placed after routing
=================  ========  ===========  ======  =====================  ==========================
``sic_part``       25,000    51,792       8,274   12,535                 55,125 (part-route-14)
``muntjac_sic``    14,000    19,955       7,488   3,981                  28,681 (top-route-18)
=================  ========  ===========  ======  =====================  ==========================

The partition is made up as follows. The counts are those of release 1.3's
synthesis, taken by ``scripts/unit_counts.py`` from the netlist that
part-route-14 was built from (``build/sic_part/synth.v``). A row holds the
standard cells below the instance that it names, and the rows that hold the
rest of an instance (the lane's adders and registers, the rest of the
datapath) leave out the units listed above them. The lane rows are those of
its one lane, and the edge registers are the cells of ``sic_part`` itself.
Flops are the DFF cells, as in the level table. The 25 ICG clock gates count
as cells only.

=====================================  ======  ======  =====================================================
Unit                                   Cells   Flops   Contents
=====================================  ======  ======  =====================================================
Lane, combining multiply               7,541   310     ``w x e1``, four ports into one sum
Lane, leakage multiply                 6,340   286     ``c16 x r``
Lane, correlation multiply             5,991   282     ``conj(r) x e2``
Lane, regeneration multiply            2,662   96      ``h x x``
Lane, adders and registers             4,146   1,161   ``e1`` and ``e2`` adders, delay lines, pipeline
Correlator update (``u_update``)       3,902   703     ``step x acc`` and the ``c`` adder
Rest of the datapath                   6,148   1,391   Port sums, ``z`` rounding, slicer, pipeline registers
Loader (``loader``)                    4,070   1,483   Write queue of 6 slots a half, shared by both banks
Symbol buffer wrappers (``buffer``)    4,436   756     Four MBIST collars and port multiplexers
Coefficient control (``coef_ctrl``)    2,782   932     Word capture, staging copy and write-back
Pass control (``pass_ctrl``)           2,251   335     Command queue, RB issue and credits
Coefficient memory wrapper             670     125     MBIST collar
Edge registers                         853     414     Registered partition ports
Total                                  51,792  8,274
=====================================  ======  ======  =====================================================

The top is made up as follows, counted in the same way from the netlist that
top-route-18 was built from (``build/muntjac_sic/synth.v``). The four
partitions and the two staging memories are macros and are not counted. The
last row holds the reset synchronizer ``u_reset_sync`` and the cells of
``muntjac_sic`` itself.

=======================================  ======  ======  ===================================================
Unit                                     Cells   Flops   Contents
=======================================  ======  ======  ===================================================
Output merge (``u_merge``)               10,466  4,986   Reorder buffers, 36 subcarriers a partition, output
Sample distribution (``u_dist``)         2,501   1,069   Input register and a load register a partition
Coefficient staging (``u_staging``)      2,467   597     Staging copy and two MBIST collars
Pass sequencer (``u_seq``)               2,182   363     Contexts, admission and pass commands
TAP (``u_tap``)                          1,163   195     Controller and the 176-bit data register
Register ring (``u_ring``)               708     171     Ring, shadow and transfer handshake
MBIST controller (``u_mbist_ctrl``)      373     76      March sequencer
Reset synchronizers and glue             95      31
Total                                    19,955  7,488
=======================================  ======  ======  ===================================================

The partition is larger than estimated for three reasons. The exact complex
products were not foreseen: the lane's four complex multipliers and the
update's multiplier hold 26,436 cells, half the partition, as Booth partial
products and carry-save trees pipelined for 1.0 GHz. The flow synthesizes
the hierarchy as kept modules without ABC, which leaves 12,535 buffers and
inverters, where the flat synthesis with ABC of the first run gave 34,494
cells in all. The write queues of the loader and the registered read data
of the MBIST collars add about 2,600 flops that the estimate did not count.

The top is larger because its reorder buffers are registers. The 36
subcarriers of 32 bits of each of the four partitions take 4,608 flops, and
with their read multiplexers the output merge alone holds half the top's
cells.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The three clocks are mutually asynchronous. Every crossing goes through a
wrapped two-stage synchronizer or a handshake with held data.

============  ============  ======================  =================================================
Clock         Port          Period                  Domain
============  ============  ======================  =================================================
``clk``       ``clk``       1.0 ns (10 ns shift)    Datapath, distribution, merge, sequencer, MBIST
``ring_clk``  ``ring_clk``  10 ns                   Register ring
``tap_tck``   ``tap_tck``   40 ns                   TAP controller and its data registers
============  ============  ======================  =================================================

5.2 Register transfer
---------------------

A ``ring_update`` copies the ring's configuration bits into a shadow register
and marks it pending. When the handshake is idle, the shadow is copied into a
held register and a request is raised. The core samples the held data after
two synchronizer stages, raises its acknowledge, and the request and
acknowledge then fall in turn. Both ends are idle in reset, and the held
register is never reset, so a transfer is applied whole or not at all. A
``ring_update`` during a transfer is kept in the shadow and starts the next
transfer when the handshake is idle. The core takes no transfer while
``ring_rst_n`` is low, and the ring ignores ``ring_update`` and ``ring_shift`` in the
first two ``ring_clk`` cycles after ``ring_rst_n`` rises. The synchronizer that
brings the status bits into the ring domain is not reset, so a load from the
third rising ``ring_clk`` edge after ``ring_rst_n`` rises shows the core's
status bits. A copy requested by the core after a core reset sends the
shadow, which holds the last update or the reset values.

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

==============  ==========================  ==================================================================================
Reset           Minimum length              Effect alone
==============  ==========================  ==================================================================================
``rst_n``       16 ``clk`` cycles           Core and partitions idle, symbols and sets in flight dropped, both banks and the
                                            leakage estimate invalid, ring copy requested, MBIST aborted and ``DONE``
                                            cleared, so that the MBIST status and failing addresses read as zero
``ring_rst_n``  4 ``ring_clk`` cycles       Ring shift register and shadow back to defaults, applied values unchanged until
                                            the next update, the core's sticky status bits unchanged
``tap_trst_n``  10 ns                       TAP in Test-Logic-Reset, MBIST start cleared, so a running MBIST run aborts
==============  ==========================  ==================================================================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` the MBIST start must return to 0 before a new run can start.

In test mode (``test_mode = 1``) the synchronizers of ``rst_n`` and
``ring_rst_n`` pass the pin straight through, so that the tester controls
every synchronous reset during scan. The logic behind them then leaves reset
two clock edges earlier than in mission mode.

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
after the read. It keeps a sticky fail flag and the first failing address
until the next run clears them at the start of its march. ``rst_n`` does not
clear them.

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

A run is started from the TAP (interface specification, section 4.3, which
gives the first edge from which no beat is accepted or newly offered). The
core first flushes: both input ports go not ready, partial symbols, passes,
queued sets and the merge are dropped, and an output beat already offered is
kept stable until it is taken. The run then starts. A run that completes or is
aborted leaves the memories holding test patterns, so both coefficient banks,
the staging set and the leakage estimate are marked invalid and the sticky
``BIST_DIRTY`` status bit is set. After the run, beats are discarded until
``smp_slot``, and the output stays off until a slot start whose ``{w, h}``
bank is valid has taken a leakage clear (section 4.5).

7 Floorplan
===========

7.1 Block
---------

The block is a rectangle of 500.192 x 312.620 um, wider than tall.
The four partitions stand in one row with 12 um channels between them, and a
west column and an east column flank the row. A north strip carries the
sample and coefficient buses from west to east over the partition tops, with
one register stage per partition. A south strip holds the sequencer, MBIST
controller, register ring, TAP, reset synchronizers, the clock tree trunk and
the output merge, which runs east to the output pins. The west column holds
the input registers, the coefficient port and both staging macros, and the
east column holds the output register.

The width is four partitions of 103.356 um (section 7.2), three channels of
12 um, the west column of 40 um and the east column of 10.768 um, which gives
500.192 um. The height is the partition's 274.320 um, a south strip of
24.300 um and a north strip of 14.000 um, which gives 312.620 um and a ratio
of 1.600:1. The regions lie as follows, with the origin at the south-west
corner of the die.

=====================  ========================================  ==================
Region                 x (um)                                    y (um)
=====================  ========================================  ==================
South strip            0 to 500.192                              0 to 24.300
West column            0 to 40                                   24.300 to 298.620
Partition ``q``        40 + 115.356q to 143.356 + 115.356q       24.300 to 298.620
Channel ``q``          143.356 + 115.356q to 155.356 + 115.356q  24.300 to 298.620
East column            489.424 to 500.192                        24.300 to 298.620
North strip            0 to 500.192                              298.620 to 312.620
=====================  ========================================  ==================

Partitions ``q`` run from 0 to 3 and channels from 0 to 2. All four
partitions are placed unrotated (R0), so one abstract serves them all.

The north strip is sized by its buses. A register stage passes about 280
signals (204 ``ld_`` and 74 ``cw_`` bits), and 14 um offers 291 tracks on M4
and 218 on M6, so the buses take a little over half of the horizontal tracks
beside the supply straps. The top can route only on M7 over a partition
(section 7.4), so every west-to-east connection runs in a strip.

The channels between the partitions carry supply straps and hold no cells:
their rows are removed in the floorplan. A cell in a channel would reach
any other channel, the west column or the east column only through a
strip, while placement, the tree builder and repair count the straight
distance. The top's cells therefore stand in the strips and the two
columns, where the straight distance is the wire's.

Global routing closes M2, M3 and M5 in the channels, from 5 um inside one
partition's outline to 5 um inside the next, so that the wires between the
south and north strips run on M7 there as over the partitions. On M3 in a
channel such a wire of about 280 um read up to 840 ps of slew at the slow
corner.

7.2 Partition outline
---------------------

The partition outline is sized so that the routed partition, not the
synthesized one, sits at 54 % utilization (cells, taps and macros over the
core area). Its area is

::

   A = (A_macro + 1.24 x A_scan + A_hold) / 0.54

where ``A_scan`` is the cell area of the synthesized netlist after scan
insertion, and 1.24 is the growth from that netlist to the routed partition
by clock tree, repair and buffering. The terms are derived below.

====================  ==============================================  ===============
Term                  Derivation                                      Value
====================  ==============================================  ===============
``A_macro``           4 x 16.72 x 84.0 + 16.72 x 42.0 um2             6,320 um2
SRAM input pins       4 x 106 + 74                                    498
Hold buffers          5 a pin                                         2,500
``A_hold``            2,500 x 0.073 um2 (``BUFx2_ASAP7_75t_R``)       182 um2
Growth                scan netlist to routed partition                24 %
Utilization           routed partition                                54 %
====================  ==============================================  ===============

A symbol-buffer macro has 106 live input pins (96 written data bits, 8
address bits, chip enable and write enable), because bits ``[127:96]`` are
tied to zero and need no hold buffer. The coefficient memory has 74 (64 data,
8 address and the two enables). ``BUFx2`` is the smallest buffer that the
flow may use on this platform.

The height and width of the partition are chosen together, so that their
product is ``A`` and the die keeps 1.6:1 with the strips and columns of
section 7.1:

::

   w x h = A
   4 w + 86 = 1.6 x (h + 39)

For ``A = 19,780 um2`` the solution is 86.05 x 229.87 um, which rounds to the
first estimate of 86 x 230 um. This outline holds 54 % with a scan netlist of
up to 3,370 um2, about 0.135 um2 a cell at the estimated 25,000 cells. The
height must stay at least 222 um, the column of macros with its halos
(section 7.3). Before clock tree synthesis and repair the placed partition
at the estimate sits near 49 % (macros and scan netlist over the core).
``A_scan`` is taken from the first placed run, and the outline is recomputed
then and fixed at RTL freeze.

The flow's synthesis gave 53,349 cells rather than 25,000, so the outline was
first recomputed from the placed run to 109.296 x 289.170 um. Routed at that
size, the partition held 8,697 um2 of cells and taps, 8,371 of its cells
being hold buffers with a hold margin of 15 ps, and sat at 48.8 %. The hold
margin was then lowered to 8 ps, which is expected to remove about 150 um2 of
hold buffers, and the outline was recomputed from the routed figure.

::

   A_core = (6,320 + 8,697 - 150) / 0.54 = 27,530 um2
   (w - 2.16) x (h - 2.16) = A_core
   4 w + 86.768 = 1.6 x (h + 38.3)

The 2.16 um is the core margin of 1.08 um on each side, and 86.768 um and
38.3 um are the strips and columns of section 7.1. Rounded to whole rows and
sites, the fixed outline is 103.356 x 274.320 um, with a core of
101.196 x 272.160 um (27,541 um2).


7.3 Macros
----------

The macros of a partition are placed as below, in partition coordinates
before snapping to the placement grid. The position is the lower-left corner
of the placed macro, and the memory number is that of the interface
specification, section 2.

======  ====================  ===================  ========  ========  ===========
Memory  Contents              Macro                x (um)    y (um)    Orientation
======  ====================  ===================  ========  ========  ===========
0       Bank 0, macro A       ``fakeram_256x128``  1.080     189.216   MY
2       Bank 1, macro A       ``fakeram_256x128``  1.080     101.280   MY
4       Coefficient memory    ``fakeram_256x64``   1.080     55.248    MY
1       Bank 0, macro B       ``fakeram_256x128``  85.556    189.216   R0
3       Bank 1, macro B       ``fakeram_256x128``  85.556    101.280   R0
======  ====================  ===================  ========  ========  ===========

The A macros stand in the west column and the B macros in the east column,
so each column holds one half of every sample beat and the write and read
buses split evenly between the two sides. A macro has all its signal pins on
its west edge on M4, so the west column is mirrored (MY) and both columns
face the central datapath. No macro is rotated. The columns stand flush with
the core edges and the top of the core, so the east column lies at
x = w - 1.08 - 16.72 um. A placement halo of 2 um surrounds every macro,
which leaves the 4 um gaps within a column free of cells and 63.76 um between
the halos of the two columns for the lanes, the write queues, the correlator
and the edge registers.

The staging macros of the top stand in the west column beside the
coefficient pins, with their pins facing west toward the coefficient port.

======  ====================  ===================  ========  ========  ===========
Memory  Contents              Macro                x (um)    y (um)    Orientation
======  ====================  ===================  ========  ========  ===========
20      Staging macro 0       ``fakeram_256x64``   21.28     35.00     R0
21      Staging macro 1       ``fakeram_256x64``   21.28     81.00     R0
======  ====================  ===================  ========  ========  ===========

7.4 Pins and routing layers
---------------------------

Pin sides follow the data flow. The block pins are placed as follows.

===========================================================  =====  =====  ==============
Pins                                                         Edge   Layer  Span (um)
===========================================================  =====  =====  ==============
``smp_*`` (196)                                              West   M4     y = 130 to 265
``coef_*`` (76)                                              West   M4     y = 30 to 125
``out_*`` (87)                                               East   M4     y = 30 to 125
``clk``                                                      South  M5     x = 230
``rst_n``, ``ring_*``, ``tap_*``, ``test_mode``, ``scan_*``  South  M5     x = 40 to 420
===========================================================  =====  =====  ==============

The partition pins are placed as follows. Pins are spread along their edge in
bus order.

===========================================================================  =============  =====
Pins                                                                         Edge           Layer
===========================================================================  =============  =====
``ld_*``, ``cw_*`` (278)                                                     North          M5
``seq_*``, ``eq_*``, ``bist_*``, ``rst_n``, ``test_mode``, ``scan_*`` (146)  South          M5
``clk``                                                                      South, middle  M5
``VDD``, ``VSS``                                                             Top face       M6
===========================================================================  =============  =====

The routing layers of the two levels are given below.

==========  ==========================  =============================================================
Level       Signals                     Supply
==========  ==========================  =============================================================
Partition   M1 to M6                    M1 and M2 rails, M5 and M6 straps, pins on M6
Top         M1 to M7, M7 only over a    M1 and M2 rails with M5 and M6 straps in the strips and
            partition                   columns, M7 straps onto the partition pins, M8 and M9 mesh
==========  ==========================  =============================================================

8 Clock Tree
============

The insertion limit is 595 ps from the ``clk`` pin to any flop or macro clock
pin, of which at most 350 ps lies inside a partition, and the skew limit is
100 ps. The plan divides the insertion as below. These figures are estimates
until the first clock tree is built.

==================================  ==========  ==========
Segment                             Plan (ps)   Limit (ps)
==================================  ==========  ==========
``clk`` pin to partition ``clk``    200
Partition ``clk`` to flop or macro  280         350
``clk`` pin to flop or macro        480         595
Skew between flops and macros                   100
==================================  ==========  ==========

The top segment is a balanced H-tree over the south strip. The ``clk`` pin
sits at x = 264.712 um, the middle of the partition row rather than of the
die, because the west column is wider than the east one. The partition clock
pins lie at the middle of each south edge, at x = 91.678 + 115.356q um. The
trunk branches at x = 149.356 and 380.068 um, the midpoints of the two pairs,
so every path runs 115.356 + 57.678 = 173.034 um along the strip before it
turns north into its partition. A BUFx12 sits at the root, at each branch
point and beside each partition clock pin.

Inside a partition the SRAM clock pins hang on the register tree, without a
separate macro tree, so a macro's clock arrives together with the flops that
drive its address and capture its read data. Each SRAM clock pin has a
buffer of its own beside the pin, fed from the net ahead of the nearest leaf
driver, because the wire from a leaf to the pin made the macro the latest
sink of the tree. Top flops, the port registers of the west and east columns
included, are balanced to the mean arrival of the partitions' flops. The port
budgets count from that mean arrival.

The top's registers lie in a ring around the partitions, in the south
strip, the west column and the north strip, where the tree builder's H-tree
put its upper levels in the west column and ran from there back to both
strips. The register tree is therefore built region by region: four
segments of the south strip, the west column and the north strip each get a
root buffer at their sinks' centre and a tree of the tree builder's own.
A trunk placed in the strips joins them to the ``clk`` pin: a buffer at the
pin, one for each half of the south strip, a feeder for the west column, and
a feeder that drives the north strip's root straight up the middle channel,
above the pin. Delay buffers ahead of each region's root then bring every
region's mean arrival to that of the latest region, the north strip, at the
slow corner. Leaves that still arrive early are delayed by buffers ahead of
their drivers, and a chain of buffers ahead of the register tree or of the
trunk then sets the top's mean arrival equal to that of the partitions'
flops at the slow corner.

The limits bind flops and macros. The scan chains' ``DLLx1`` lockup latches
are clocked by the launching side's tree, those behind a partition's scan
output by that partition's trunk leaf, and stand outside the insertion and
skew figures; the clock report lists them on a line of their own.

The ``ring_clk`` and ``tap_tck`` trees are small and stay in the south strip.
Their crossings are bounded by ``set_max_delay`` with clock latency ignored.
In shift mode ``clk`` and ``ring_clk`` are timed together, and the lockup
latches of the chains absorb the difference between the two trees.

9 Power
=======

9.1 Grid
--------

Each partition has M1 and M2 rails on the cell rows and M5 and M6 straps at a
pitch of 5.4 um, and its supply pins are the M6 straps. One more M5 pair
stands at the start of the rows east of the west memories (VSS at 20.112 um,
VDD at 20.304 um from the partition's origin), since the next pair lies
about 3 um in and the clock buffers at those row ends would otherwise draw
their current along the rails. Macros connect from their M4 supply pins
through M5. The top has the same rails and straps in its strips and columns.
Its M7 straps run north to south over the strips and channels at a pitch of
10.8 um. Over each partition the top lays an M7 pattern of its own, placed
from the partition's outline so that every copy is fed at the same points: a
VDD strap over every VDD M5 strap of the partition (every 5.4 um from
1.572 um), its VSS strap 1.088 um east of it, and one more VDD strap at
101.732 um near the east end of the pins. Each of these straps lands on
every M6 pin of its rail. The M8 and M9 mesh carries the current from the
bumps. Under each bump column lies a band of M9 straps of
that column's rail (section 9.2), so seven straps cross every pad.

9.2 Bump map
------------

The bump array is centred on the die (500.192 x 312.620 um). It has as many
columns and rows as fit with margins of at least 15 um in x and 9.5 um in y,
which gives 10 columns with margins of 25.096 um and 6 rows with margins of
31.310 um. The SoC places its bumps over the block at the coordinates below.

==============  ============================================================
Item            Rule
==============  ============================================================
Pitch           50 um in x and y
Columns         x = 25.096 + 50i um, i = 0 to 9
Rows            y = 31.310 + 50j um, j = 0 to 5
Rail            VDD at even i (30 bumps), VSS at odd i (30 bumps)
Pad             20 um square centred on the bump
M9 straps       1.6 um wide at 2.6 um pitch, in a band 50 um wide centred
                on each column and carrying that column's rail
M8 straps       2.0 um wide, eight of each rail per 50 um, a VDD and a VSS
                strap 1.56 um either side of each bump row; west of
                x = 84.1 um every second VDD strap carries VSS
IR sources      Each M9 strap of the bump's rail whose centre line crosses
                the pad, at the strap's x and the bump's y
==============  ============================================================

A cell is at most 75 um in x from a column of either rail. Seven straps of
the bump's rail cross every pad, with centre lines up to 7.8 um from the
bump centre, so that no centre line falls on a pad edge. The analysis
charges M7 to M9 at 0.4 ohm a square, which is why M8 and M9 are dense.

9.3 IR-drop budget
------------------

The limit is 3 % of the supply per rail at 1.25 times the higher of the
sustained workload power and the power of an all-memory MBIST run. Static
drop scales with current, so at that power itself the limit is
3 % / 1.25 = 2.4 %, and sign-off judges the drop at the workload power
against that figure. The drops of the two levels add, because a partition's
current crosses the top mesh before it reaches the partition pins. The 2.4 %
is split as follows, in millivolts at the typical corner (0.70 V) at which
the drop is analysed.

==========  ==============================================  ======  ========
Level       Path                                            Share   Drop
==========  ==============================================  ======  ========
Top         Bump sources to partition pins and top cells    2.0 %   14.0 mV
Partition   M6 pins to the cell rails                       0.4 %   2.8 mV
Total                                                       2.4 %   16.8 mV
==========  ==============================================  ======  ========

The top takes the larger share because its current spreads up to 75 um
sideways from the nearest bump column of its rail through M8 and M9. Inside a
partition the current reaches the rails over the M6 pins, which run east to
west at a pitch of 5.4 um, and over the M5 straps below them.

Over each partition the top's M7 pattern (section 9.1) lands on every VDD
pin 20 times and on every VSS pin 19 times along its 101.2 um. The
outermost crossings lie 0.49 um (VDD) and 1.58 um (VSS) from the west end
of the pins and 0.54 um (VDD) and 2.42 um (VSS) from the east end, and only
there do the two levels meet. The partition's own analysis feeds its pins
over their whole length, while the top's analysis draws the partition's
current from the V6 vias at the crossings. The drop along a pin between two
crossings and beyond the outermost one is therefore counted by neither
level, so the partition is analysed a second time with the vias as its
sources (make step ``ir-crossings-part``), and this figure is held to the
partition's 0.4 % share. The pattern is laid from each partition's outline,
so the four copies are fed at the same 1,020 VDD and 969 VSS vias, and one
run serves them all. Step ``crossings-check`` reads the vias of every copy
from the top's routed database and fails unless all four equal the
committed feed points.

The drops at the workload power are listed below for releases 1.3 and 1.2,
and for release 1.1, whose top straps were placed from the die origin at a
pitch of 10.8 um, so that each copy lay differently under them.

=========  =====================  ===========  ===========  ============================
Release    Feed points            VDD          VSS          Run
=========  =====================  ===========  ===========  ============================
1.3        M6 pins, whole length  0.292 %      0.345 %      part-signoff-15
1.3        M7 crossings, each     0.292 %      0.359 %      ``sic_part_crossings``, feed
           copy                                             of top-route-18
1.2        M6 pins, whole length  0.285 %      0.294 %      part-signoff-12
1.2        M7 crossings, each     0.285 %      0.312 %      ``sic_part_crossings`` on
           copy                                             top-route-15
1.1        M6 pins, whole length  0.395 %      0.364 %      part-signoff-11
1.1        M7 crossings, copies   0.403 to     0.387 to     ``sic_part_crossings-0`` to
           0 to 3                 0.442 %      0.433 %      ``-3`` on top-route-14
=========  =====================  ===========  ===========  ============================

In release 1.1 the worst points were the coefficient memory (``coef_sram``)
under the first 7.6 um of the pins of ``g_part[1]``, beyond its outermost
crossing, and, with the pins fed whole, the clock buffers at the start of
the rows east of the west memories, 3 um from the next M5 pair. The M7
pattern of release 1.2 and the partition's extra M5 pair at those row
starts (section 9.1) take both out of the worst places. In release 1.3 the
worst VDD point is a clock buffer of the datapath (0.292 %, equal to the
whole-pin figure) and the worst VSS point lies near the west edge. The
worst drops of the two levels add to at most 1.95 % (1.59 % on VSS at the
top in top-signoff-21 and 0.359 % on VSS in a partition), within the 2.4 %
of the whole path.

Every memory instance counts 3.5 mW for a ``fakeram_256x128`` and 2.0 mW for a
``fakeram_256x64`` in both cases, which is 16 mW in a partition and 68 mW in
the block. These figures are estimates, because the macros are abstract models
without power data. With the memories equal in both cases, the sustained
workload is the higher one, because it switches the datapath of all four
partitions while an MBIST run switches only the controller, the collars and
the clock tree.

The top's power analysis counts each partition at the power of the
partition's own workload run, whatever the top's activity, so the partition
is also analysed on the MBIST run (make step ``mbist-power``). Every
partition runs the same March elements at once, so one copy (``g_part[0]``)
is simulated and its figure stands for all four. The powers on the layouts of
releases 1.0 and 1.1 are given below (the partition's figures are the same
in both).

=======================================  ===========  ===============  ===============
Case                                     Partition    Block, 1.0       Block, 1.1
=======================================  ===========  ===============  ===============
Sustained workload                       56.52 mW     245.34 mW        245.41 mW
MBIST, partitions at the workload power  56.52 mW     243.22 mW        243.30 mW
MBIST                                    45.53 mW     199.26 mW        199.35 mW
MBIST over workload                      0.806        0.812            0.812
=======================================  ===========  ===============  ===============

On the MBIST run the partition's drop is 0.377 % on VDD and 0.347 % on VSS
with its pins fed over their whole length (``sic_part_mbist`` on
part-route-9), below the 0.395 % and 0.364 % of the workload, so the
workload sets the budget at both levels. The top drop is first checked on
the floorplan with the synthesized power, before routing.

10 Cells and Test Insertion
===========================

10.1 Threshold voltage mix
--------------------------

At most 32 % of the cells of each level are SLVT, which holds the block to the
same limit. Synthesis and repair start from RVT and LVT cells, and SLVT cells
are swapped in only on paths that fail without them, mainly the SRAM read
paths and the complex multipliers. A project script counts the SLVT share on
the final netlist of each level.

10.2 Scan insertion
-------------------

OpenROAD's scan replacement fails on the asap7 platform, so a project script
on the database inserts scan. It replaces each flop by its scan twin before
placement and stitches the chains of section 6.1 in placement order after
global placement. Each partition stitches its four chains to equal length
within one flop. The partitions are identical, so their chains are too. The
top divides its own scan flops into 16 segments of equal length within one
flop, and top chain ``i`` runs from ``scan_in[i]`` through chain ``i mod 4``
of partition ``i div 4``, a ``DLLx1`` lockup latch and top segment ``i`` to
``scan_out[i]``. Chains then differ by at most two flops, which is within 1 %
for any chain of more than 200 flops.

A further ``DLLx1`` sits wherever a top segment passes between ``clk`` and
``ring_clk`` flops, and each segment with ``ring_clk`` flops is ordered to
cross the domain boundary once. No chain ends on the first stage of a
synchronizer. The TAP controller, its registers and the MBIST control bits use
asynchronous-clear flops without a scan twin and stay out of the chains. The
script writes the order and length of every chain as the chain description
for hand-off.

10.3 MBIST
----------

The MBIST controller sits in the south strip beside the TAP. It reaches the
collars of each partition through the ``bist_`` ports on the partition's south
edge, and the two staging collars in the west column through the south strip.
The algorithm, backgrounds, run sequence and status rules are given in section
6.2, and the TAP registers in the interface specification, section 4.
