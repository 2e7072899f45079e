.. ===========================================================================
.. interface.rst  Muntjac-SIC ports, registers and TAP
.. ===========================================================================

=====================================
Muntjac-SIC Interface Specification
=====================================

1 Block Ports
=============

Every data interface of ``muntjac_sic`` is valid/ready: a transfer takes
place in a cycle of ``clk`` in which both are high. A valid held high stays
high with its data stable until the transfer. The ports are listed below with
their pin side.

==================  =====  =====  ======  ===========================================================
Port                Dir    Bits   Side    Function
==================  =====  =====  ======  ===========================================================
``clk``             in     1      South   Core clock
``rst_n``           in     1      South   Core reset, active low
``smp_valid``       in     1      West    Sample beat valid
``smp_ready``       out    1      West    Sample beat accepted
``smp_data``        in     192    West    One subcarrier, four ports (section 1.1)
``smp_last``        in     1      West    Last subcarrier of a symbol
``smp_slot``        in     1      West    First beat of a slot
``coef_valid``      in     1      West    Coefficient word valid
``coef_ready``      out    1      West    Coefficient word accepted
``coef_data``       in     64     West    ``{h_q, h_i, w_q, w_i}``, 16 bits each
``coef_addr``       in     9      West    ``4r + p`` for global RB ``r`` and port ``p``, 0 to 319
``coef_last``       in     1      West    Set complete
``out_valid``       out    1      East    Output beat valid
``out_ready``       in     1      East    Output beat taken
``out_data``        out    84     East    Two subcarriers (section 1.2)
``out_last``        out    1      East    Last beat of a symbol
``ring_clk``        in     1      South   Register ring clock
``ring_rst_n``      in     1      South   Register ring reset, active low
``ring_din``        in     1      South   Ring serial input
``ring_dout``       out    1      South   Ring serial output
``ring_shift``      in     1      South   Shift the ring one bit a ``ring_clk`` cycle
``ring_update``     in     1      South   Send the configuration to the core
``tap_tck``         in     1      South   Test clock
``tap_tms``         in     1      South   Test mode select
``tap_tdi``         in     1      South   Test data in
``tap_tdo``         out    1      South   Test data out, changes on the falling edge of ``tap_tck``
``tap_trst_n``      in     1      South   Test reset, asynchronous, active low
``test_mode``       in     1      South   Scan test mode
``scan_en``         in     1      South   Scan shift enable
``scan_in``         in     16     South   Scan chain inputs
``scan_out``        out    16     South   Scan chain outputs
==================  =====  =====  ======  ===========================================================

1.1 Sample beat
---------------

Port ``p`` of a sample beat occupies ``smp_data[48p + 47 : 48p]`` as given
below. All fields are 12-bit two's complement.

============  =====================
Bits          Field
============  =====================
``[11:0]``    ``y_i``, residual I
``[23:12]``   ``y_q``, residual Q
``[35:24]``   ``r_i``, reference I
``[47:36]``   ``r_q``, reference Q
============  =====================

1.2 Output beat
---------------

An output beat carries global subcarriers ``2m`` in ``out_data[41:0]`` and
``2m + 1`` in ``out_data[83:42]``. Each half is laid out as follows.

============  ===============================================
Bits          Field
============  ===============================================
``[15:0]``    ``z_i``
``[31:16]``   ``z_q``
``[41:32]``   Global subcarrier index ``12r + j``, 0 to 959
============  ===============================================

1.3 Port rules
--------------

The rules below decide the outcome where requests meet on one resource.

* ``smp_ready`` and ``coef_ready`` are low in reset, until the ring copy after
  a core reset has arrived, and during an MBIST run and its flush, so that no
  beat or word is accepted from the edge given in section 4.3 on.
* ``out_valid`` is low in reset. A beat once offered stays stable until taken,
  through an MBIST flush too. ``out_ready`` may stay low for any time, and the
  block then holds ``smp_ready`` low once its buffers are full.
* A ring update whose transfer completes before the cycle in which the
  ``smp_slot`` beat is accepted is applied to that slot. A transfer that
  completes later applies to the next slot. The transfer raises its request
  on ``ring_clk`` edge ``R1``, the edge after the one that samples
  ``ring_update``, or the sixth ``ring_clk`` edge after the previous
  transfer's ``R1`` if that is later. Counting the rising edges of ``clk``
  at the pins after ``R1``, a slot beat accepted on edge 2 or earlier takes
  the previous values, one accepted on edge 5 or later takes the update, and
  one accepted on edge 3 or 4 may take either (in RTL simulation edge 3 takes
  the previous values and edge 4 the update). The update is applied whole in
  either case.
* A coefficient set whose ``coef_last`` is accepted on an earlier ``clk`` edge
  than the ``smp_slot`` beat is taken by that slot, and one accepted on the
  same edge or later by the next slot (specification, section 3.5).
  ``smp_ready`` is held low at the slot beat until the copy of the set that
  it takes has finished.
* A set cannot overwrite a bank that a symbol in flight still uses:
  ``coef_ready`` stays low until the copy has happened.
* An MBIST start during traffic flushes the core (section 4.3 and
  specification, section 6.2). Samples and sets in flight are lost.
* An early ``smp_last`` closes the symbol at that beat, a late one at
  ``NUM_RB x 12`` beats, and ``SMP_ERR`` is set in both cases.

2 Partition Ports
=================

Every input and output of ``sic_part`` is registered at the partition edge.
Flow control across the edge uses credits, so that no path crosses it
unregistered. The table gives the ports.

===================  =====  =====  ==================================================================
Port                 Dir    Bits   Function
===================  =====  =====  ==================================================================
``clk``              in     1      Core clock
``rst_n``            in     1      Synchronous reset from the top's synchronizer, active low
``ld_valid``         in     1      Sample beat for this partition
``ld_bank``          in     1      Symbol-buffer bank of ``ld_valid``, ``ld_start`` and ``ld_close``
``ld_addr``          in     8      Local subcarrier, 0 to 239
``ld_data``          in     192    Sample beat, as at the block port
``ld_start``         in     1      A symbol starts loading into ``ld_bank``, pointer and limit cleared
``ld_close``         in     1      The symbol in ``ld_bank`` is closed after any beat of this cycle
``cw_valid``         in     1      Coefficient word for this partition
``cw_bank``          in     1      ``{w, h}`` bank to write
``cw_addr``          in     7      Local word ``4b + p``, 0 to 79
``cw_data``          in     64     ``{h_q, h_i, w_q, w_i}``
``cw_credit``        out    1      One word written; the top starts with 4 credits
``seq_valid``        in     1      Pass command
``seq_bank``         in     1      Symbol-buffer bank of the pass
``seq_first``        in     1      Pass 1: issue follows the load pointer
``seq_last``         in     1      Last pass of the symbol
``seq_out_en``       in     1      Last pass sends ``z`` on ``eq_``
``seq_clear``        in     1      Set every zero flag before the pass (leakage clear)
``seq_wh_bank``      in     1      ``{w, h}`` bank of the pass
``seq_num_rb``       in     5      Local RBs of the symbol, 0 to 20
``seq_qam``          in     2      QAM field
``seq_step``         in     8      Step size of this pass
``seq_flush``        in     1      Drop all commands, RBs, queued beats and words in flight
``seq_credit``       out    1      A command has left the 2-entry command queue
``seq_done``         out    1      A pass has read its last word of the symbol buffer, one pulse
                                   for every pass, a pass of no RBs included
``seq_idle``         out    1      Nothing queued or in flight
``eq_valid``         out    1      Equalized subcarrier
``eq_data``          out    32     ``{z_q, z_i}``
``eq_credit``        in     2      Reorder entries freed this cycle; the partition starts with 36
``bist_mode``        in     1      Collars own the macros
``bist_write``       in     1      Write the pattern at ``bist_addr``
``bist_read``        in     1      Read ``bist_addr`` and compare with the pattern
``bist_addr``        in     8      Word address
``bist_pattern``     in     16     Pattern, repeated over the word
``bist_invert``      in     1      Invert the pattern
``bist_clear``       in     1      Clear the fail flags and first failing addresses of reads given
                                   two or more cycles before it
``bist_fail``        out    5      Sticky fail flag per memory
``bist_fail_addr``   out    40     First failing address per memory, memory ``m`` at ``[8m+7:8m]``
``test_mode``        in     1      Scan test mode
``scan_en``          in     1      Scan shift enable
``scan_in``          in     4      Scan chain inputs
``scan_out``         out    4      Scan chain outputs
===================  =====  =====  ==================================================================

Memory ``m`` of a partition is numbered as follows: 0 bank 0 macro A, 1 bank 0
macro B, 2 bank 1 macro A, 3 bank 1 macro B, 4 coefficient memory.

``seq_flush`` acts within 2 cycles. From the third cycle after it reaches the
pin until the next command, ``eq_valid``, ``cw_credit``, ``seq_credit`` and
``seq_done`` stay low and the partition's credit counts stand at their start
values. The top ignores these outputs for 8 cycles after a flush and then
restarts with its own start values.

The partition relies on the input rules below, which the top keeps. Inputs
that break them are forbidden.

* A symbol loads at most ``12 x seq_num_rb`` beats into its bank, at
  consecutive ``ld_addr`` from 0, between its ``ld_start`` and its
  ``ld_close``.
* Within one load a bank receives at most 12 beats in any 48 consecutive
  cycles. The first beat of the next load, into the other bank, may follow in
  the next cycle.
* A bank is loaded again only after the last ``seq_done`` of the passes that
  read it.
* ``cw_`` words go only into a ``{w, h}`` bank that no queued or running pass
  uses.
* ``seq_clear`` is set only with ``seq_first``.
* ``eq_credit`` frees at most 2 entries a cycle.
* A symbol's pass commands are given no earlier than its ``ld_start``.

3 Register Ring
===============

3.1 Protocol
------------

The ring is a 40-bit shift register in the ``ring_clk`` domain. In a cycle
with ``ring_shift`` high it shifts one bit toward bit 0: ``ring_din`` enters
bit 39 and ``ring_dout`` shows bit 0. A ring is therefore written by shifting
40 bits, bit 0 first. In a cycle with ``ring_shift`` low the status bits are
loaded from the core. The bits loaded at a ``ring_clk`` edge are those that
the core held two to three ``ring_clk`` cycles before it. Their synchronizer
is not reset, so this holds from the first load after a ring reset, at the
third rising ``ring_clk`` edge after ``ring_rst_n`` rises. A cycle with
``ring_update`` high and ``ring_shift`` low sends bits ``[36:0]`` to the core
(specification, section 5.2).

3.2 Register map
----------------

The ring holds the fields below. The reset values are those after
``ring_rst_n``.

=========  ================  ======  =====  ==========================================================
Bits       Field             Access  Reset  Function
=========  ================  ======  =====  ==========================================================
[6:0]      ``NUM_RB``        RW      80     RBs of the subband, 1 to 80
[8:7]      ``PASSES``        RW      3      Passes, 1 to 3
[10:9]     ``QAM``           RW      3      QAM order (specification, section 2.3)
[18:11]    ``STEP1``         RW      0x40   Step size of pass 1
[26:19]    ``STEP2``         RW      0x40   Step size of pass 2
[34:27]    ``STEP3``         RW      0x40   Step size of pass 3
[35]       ``LEAK_CLEAR``    RW      0      Clear the leakage estimate (specification, section 2.4)
[36]       ``STATUS_CLEAR``  RW      0      Clear the sticky status bits when the core receives this update
[37]       ``SMP_ERR``       RO      0      A symbol was closed by an early or late ``smp_last``
[38]       ``BIST_DIRTY``    RO      0      An MBIST run left the memories holding test patterns
[39]       ``CFG_ERR``       RO      0      An update carried ``NUM_RB`` or ``PASSES`` out of range
=========  ================  ======  =====  ==========================================================

An out-of-range ``NUM_RB`` (0 or above 80) is applied as 80, and ``PASSES`` of
0 as 3. The status bits are sticky in the core, cleared by ``rst_n`` or by an
update with ``STATUS_CLEAR``, and left unchanged by ``ring_rst_n``.

The core receives an update on the first ``clk`` edge on which a slot beat
takes it (section 1.3). ``STATUS_CLEAR`` then clears the status bits.
Counting from ``R1`` as in section 1.3, an ``SMP_ERR`` flagged by a beat
accepted on edge 1 or earlier is cleared, one flagged by a beat on edge 4 or
later is kept, and one flagged by a beat on edge 2 or 3 may be either.
``CFG_ERR`` is set on receipt of an update with a field out of range, also
when that update carries ``STATUS_CLEAR``.

4 TAP
=====

The TAP follows the IEEE 1149.1 state machine. Data and instruction
registers shift toward ``tap_tdo``, bit 0 first, on the rising edge of
``tap_tck``, and ``tap_tdo`` changes on the falling edge. Outside Shift-IR
and Shift-DR, and while ``tap_trst_n`` is low, ``tap_tdo`` is driven low,
because the block has no output enable. The TAP has no boundary-scan
register and no IDCODE register, since the block is embedded.

4.1 Instruction register
------------------------

The instruction register has the properties below.

====================  ==========
Property              Value
====================  ==========
Length                4 bits
Capture-IR value      ``0001``
Test-Logic-Reset      ``BYPASS``
``tap_trst_n`` low    ``BYPASS``
IDCODE                none
====================  ==========

A new instruction takes effect on the falling edge of ``tap_tck`` in
Update-IR.

4.2 Instructions
----------------

The instructions and their data registers are listed below. Every code not
listed selects ``BYPASS``, so an IDCODE read by a chip controller returns the
single zero bit of ``BYPASS``.

=========  ====================  ======  ===========================================
Code       Instruction           Bits    Data register
=========  ====================  ======  ===========================================
``0100``   ``MBIST_CTRL``        2       Start control (section 4.3)
``0101``   ``MBIST_STATUS``      25      Run status and fail flags (section 4.4)
``0110``   ``MBIST_FAIL_ADDR``   176     First failing address per memory (section 4.5)
``1111``   ``BYPASS``            1       Bypass, captures 0
=========  ====================  ======  ===========================================

4.3 MBIST_CTRL
--------------

The control register captures its own value at Capture-DR and is written on
the falling edge of ``tap_tck`` in Update-DR. Its bits are given below.

======  ==========  ======================================================================
Bit     Field       Function
======  ==========  ======================================================================
0       ``START``   A rise starts a run, a fall during a run aborts it
1       ``HOLD``    Reserved, reads back as written
======  ==========  ======================================================================

``tap_trst_n`` clears both bits, which aborts a run in progress. A run starts
only when ``START`` has been 0 since the last core reset or the last start,
so ``START`` must be written 0 after each run before the next one.

Counting at the pins, no sample beat or coefficient word is accepted, and no
output beat is newly offered, on the sixth rising ``clk`` edge after the
falling ``tap_tck`` edge in Update-DR that writes ``START`` = 1 and starts a
run, or later (the fifth or later in RTL simulation). The count allows one
edge for the first stage of the ``START`` synchronizer, which may take the
new value one edge late.

4.4 MBIST_STATUS
----------------

The status register captures the values below at Capture-DR. ``BUSY`` and
``DONE`` come from the core through two-stage synchronizers on ``tap_tck``,
so they follow the core about two ``tap_tck`` cycles late.

=========  ============  ====================================================================
Bits       Field         Function
=========  ============  ====================================================================
0          ``BUSY``      A run is in progress, from its flush to the release of the memories
1          ``DONE``      The last run completed, cleared when a run starts and by ``rst_n``
2          ``FAIL``      Any memory failed in the last run
[24:3]     ``MEM_FAIL``  Fail flag of memory ``i`` at bit ``3 + i`` (section 4.6)
=========  ============  ====================================================================

``FAIL`` and ``MEM_FAIL`` read as zero while ``DONE`` is 0, so during a run,
after an aborted run and after ``rst_n``.

4.5 MBIST_FAIL_ADDR
-------------------

The first failing address of memory ``i`` lies in bits ``[8i + 7 : 8i]``
(section 4.6). The field reads as zero for a memory that has not failed and
for every memory while ``DONE`` is 0. The fail flags and first failing
addresses are held from the end of a run until the next run clears them at
the start of its march, and ``rst_n`` does not clear them.

4.6 Memory numbering
--------------------

The memories are numbered as below. The fail bit is that of
``MBIST_STATUS``, the address bits those of ``MBIST_FAIL_ADDR``, and the
instance path is that of the final netlists, the partition's own memories
lying inside the partition instance.

======  ========  ============  =========================================  ===================  ============================================
Memory  Fail bit  Address bits  Instance                                   Macro                Contents
======  ========  ============  =========================================  ===================  ============================================
0       3         [7:0]         ``g_part[0].u_part/buffer[0].sram/macro``  ``fakeram_256x128``  Partition 0, symbol buffer bank 0, macro A
1       4         [15:8]        ``g_part[0].u_part/buffer[1].sram/macro``  ``fakeram_256x128``  Partition 0, symbol buffer bank 0, macro B
2       5         [23:16]       ``g_part[0].u_part/buffer[2].sram/macro``  ``fakeram_256x128``  Partition 0, symbol buffer bank 1, macro A
3       6         [31:24]       ``g_part[0].u_part/buffer[3].sram/macro``  ``fakeram_256x128``  Partition 0, symbol buffer bank 1, macro B
4       7         [39:32]       ``g_part[0].u_part/coef_sram/macro``       ``fakeram_256x64``   Partition 0, coefficient memory
5       8         [47:40]       ``g_part[1].u_part/buffer[0].sram/macro``  ``fakeram_256x128``  Partition 1, symbol buffer bank 0, macro A
6       9         [55:48]       ``g_part[1].u_part/buffer[1].sram/macro``  ``fakeram_256x128``  Partition 1, symbol buffer bank 0, macro B
7       10        [63:56]       ``g_part[1].u_part/buffer[2].sram/macro``  ``fakeram_256x128``  Partition 1, symbol buffer bank 1, macro A
8       11        [71:64]       ``g_part[1].u_part/buffer[3].sram/macro``  ``fakeram_256x128``  Partition 1, symbol buffer bank 1, macro B
9       12        [79:72]       ``g_part[1].u_part/coef_sram/macro``       ``fakeram_256x64``   Partition 1, coefficient memory
10      13        [87:80]       ``g_part[2].u_part/buffer[0].sram/macro``  ``fakeram_256x128``  Partition 2, symbol buffer bank 0, macro A
11      14        [95:88]       ``g_part[2].u_part/buffer[1].sram/macro``  ``fakeram_256x128``  Partition 2, symbol buffer bank 0, macro B
12      15        [103:96]      ``g_part[2].u_part/buffer[2].sram/macro``  ``fakeram_256x128``  Partition 2, symbol buffer bank 1, macro A
13      16        [111:104]     ``g_part[2].u_part/buffer[3].sram/macro``  ``fakeram_256x128``  Partition 2, symbol buffer bank 1, macro B
14      17        [119:112]     ``g_part[2].u_part/coef_sram/macro``       ``fakeram_256x64``   Partition 2, coefficient memory
15      18        [127:120]     ``g_part[3].u_part/buffer[0].sram/macro``  ``fakeram_256x128``  Partition 3, symbol buffer bank 0, macro A
16      19        [135:128]     ``g_part[3].u_part/buffer[1].sram/macro``  ``fakeram_256x128``  Partition 3, symbol buffer bank 0, macro B
17      20        [143:136]     ``g_part[3].u_part/buffer[2].sram/macro``  ``fakeram_256x128``  Partition 3, symbol buffer bank 1, macro A
18      21        [151:144]     ``g_part[3].u_part/buffer[3].sram/macro``  ``fakeram_256x128``  Partition 3, symbol buffer bank 1, macro B
19      22        [159:152]     ``g_part[3].u_part/coef_sram/macro``       ``fakeram_256x64``   Partition 3, coefficient memory
20      23        [167:160]     ``u_staging/g_macro[0].u_sram/macro``      ``fakeram_256x64``   Staging macro 0, words of partitions 0 and 1
21      24        [175:168]     ``u_staging/g_macro[1].u_sram/macro``      ``fakeram_256x64``   Staging macro 1, words of partitions 2 and 3
======  ========  ============  =========================================  ===================  ============================================
