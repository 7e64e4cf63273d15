.. ======================================================================
.. interface.rst
.. Ports, registers and request ordering of RXBF
.. ======================================================================

===================================
RXBF interface specification
===================================

1 Top-level ports
=================

The ports of ``rxbf_top`` are listed below with ``CHANNELS`` = 3. Every
input except the clocks, resets, ``test_mode`` and ``scan_en`` is captured
by a register, and every output leaves from a register.

=====================  =====  ============  ================  ===========================================
Port                   Dir    Width         Clock             Function
=====================  =====  ============  ================  ===========================================
``clk``                in     1                               core clock, 150 MHz
``rst_n``              in     1                               core reset, active low
``s_axi_aclk``         in     1                               AXI4-Lite clock, 75 MHz, in phase with clk
``s_axi_aresetn``      in     1                               AXI4-Lite reset, active low
``smp_data``           in     12 x 14       ``clk``           channel c in bits 14c + 13 to 14c
``smp_valid``          in     1             ``clk``           samples valid, every sixth cycle in a line
``cas_in_sum``         in     24            ``clk``           upstream partial beam sum
``cas_in_beam``        in     2             ``clk``           its beam index
``cas_in_valid``       in     1             ``clk``           its valid
``cas_out_sum``        out    24            ``clk``           partial beam sum to the next chip
``cas_out_beam``       out    2             ``clk``           its beam index
``cas_out_valid``      out    1             ``clk``           its valid
``s_axi_awaddr``       in     14            ``s_axi_aclk``    write address, bytes
``s_axi_awvalid``      in     1             ``s_axi_aclk``
``s_axi_awready``      out    1             ``s_axi_aclk``
``s_axi_wdata``        in     32            ``s_axi_aclk``
``s_axi_wstrb``        in     4             ``s_axi_aclk``
``s_axi_wvalid``       in     1             ``s_axi_aclk``
``s_axi_wready``       out    1             ``s_axi_aclk``
``s_axi_bresp``        out    2             ``s_axi_aclk``    OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out    1             ``s_axi_aclk``
``s_axi_bready``       in     1             ``s_axi_aclk``
``s_axi_araddr``       in     14            ``s_axi_aclk``    read address, bytes
``s_axi_arvalid``      in     1             ``s_axi_aclk``
``s_axi_arready``      out    1             ``s_axi_aclk``
``s_axi_rdata``        out    32            ``s_axi_aclk``
``s_axi_rresp``        out    2             ``s_axi_aclk``    OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out    1             ``s_axi_aclk``
``s_axi_rready``       in     1             ``s_axi_aclk``
``test_mode``          in     1                               1 in shift mode
``scan_en``            in     1                               1 in shift mode
``scan_in``            in     19            shift clock       chains 0 to 15 in the partitions (4p + k),
                                                              16 and 17 top core, 18 AXI
``scan_out``           out    19            shift clock       0 while ``test_mode`` is 0
=====================  =====  ============  ================  ===========================================

Both clocks must come from one source, so that every rising edge of
``s_axi_aclk`` meets a rising edge of ``clk``. The skew between the rising
edges at the ``clk`` and ``s_axi_aclk`` pins must stay within 0.10 ns in
either direction, in functional and in shift mode. The constraints add it
to the clock uncertainty of every path between the two clocks (0.30 ns for
setup and 0.15 ns for hold), and the clock trees inside the chip are
balanced to each other at the registers.

In shift mode ``scan_en`` is a timed input with the same 10 ns budget as the
scan inputs, and it must change only between shift clock edges.

2 Samples and cascade
=====================

2.1 Sample bus
--------------

A sample is taken in each cycle in which ``smp_valid`` is 1. During a line
that must be exactly every sixth cycle. Between lines ``smp_data`` goes on
changing every sixth cycle with ``smp_valid`` at 0, and no sample is taken. The first ``smp_valid`` after at
least six cycles without one starts a line on a loaded chip (specification
section 5.2).

2.2 Cascade
-----------

A cascade word is taken in each cycle in which ``cas_in_valid`` is 1, while
the chip's line runs or its FIFO holds data, and only on a chip whose head
bit is 0. ``cas_out_*`` carries one word for each beam in the zone's beam
mask and each output, in output and beam order, and ``cas_out_valid`` marks
it. No word is sent outside a line, except the sum of a cascade input taken
in the line's last three cycles or after its end (specification, section
6). ``cas_out_sum`` and ``cas_out_beam``
are 0 in every cycle in which ``cas_out_valid`` is 0.

If ``smp_valid`` of sample 0 is 1 in cycle t0, the head chip sends output n
of beam b in cycle t0 + 18 + 6 (D + n) + b. Chip k of the cascade (the head
is chip 0) receives that word in the same cycle plus 3 (k - 1) and sends its
own sum 3 cycles after it receives it. The latency from ``cas_in_*`` to
``cas_out_*`` is 3 cycles.

From revision 1.4 (ECO 1) on, a cascade word at a chip whose ``CONTROL``
head bit is 1 sets ``ERRORS`` bit 7 (section 3.2).

3 AXI4-Lite port
================

3.1 Transactions
----------------

The slave takes one write and one read at a time. ``s_axi_awvalid`` and
``s_axi_wvalid`` may come in either order. Every access is one 32-bit word.
Byte strobes apply to register and memory writes alike. A write waits for
the core from the edge that accepts the later of its address and data, and
a read from the edge that accepts its address. The waiting commands are
performed one at a time, in the order of section 3.4. A transaction is
answered with SLVERR, has no effect and returns 0 as read data in the cases
below.

* The address is not word-aligned or lies outside the map of section 3.2.
* The address lies in a bank that is busy (section 3.4).
* The core domain is in reset. New transactions are accepted up to and
  including the first ``s_axi_aclk`` edge after the first ``clk`` edge of
  the reset, at which the slave drops its ready outputs (specification,
  section 3.2), and not after it. One accepted up to that edge gets
  SLVERR, unless the core had answered it before. A write of which only the address
  or only the data had been accepted gets SLVERR once its other half
  arrives. A write that the core had copied before its reset may still have
  been performed.

A write to a read-only register is answered with OKAY and has no effect.
No AXI output changes while ``s_axi_aresetn`` is low, apart from falling to
0 at its assertion. After either reset is released, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` stay low up to the third
``s_axi_aclk`` edge and rise at it, so a transaction that is valid from the
first edge after the release is accepted at the fourth.

3.2 Register map
----------------

The map is given below. Reserved bits read 0 and ignore writes. All
registers are in the core domain and return to the values given on a core
reset.

=========  ===============  ======  ==========  =========================================================
Address    Name             Access  Reset       Bits
=========  ===============  ======  ==========  =========================================================
0x0000     ``ID``           R       0x52584246  constant
0x0004     ``CONTROL``      RW      0x00000001  0: head of the cascade
0x0008     ``START_DELAY``  RW      0x00000000  8:0 start delay D in slots
0x000C     ``ARM``          W       0           0: write 1 to arm the next line
0x0010     ``STATUS``       R       0x00000010  0: arm pending, 1: loading, 2: loaded, 3: line running,
                                                4: bank of the current or last line, 5: BIST running,
                                                6: BIST done
0x0014     ``ERRORS``       RW1C    0           0: late arm, 1: beam mismatch, 2: FIFO empty,
                                                3: FIFO overflow, 4: saturation, 5: slot error,
                                                6: partial sum out of step
0x0014     ``ERRORS``       RW1C    0           from revision 1.4 (ECO 1) also 7: cascade word at a
                                                head chip
0x0018     ``BIST``         W       0           0: write 1 to start
0x001C     ``BIST_FAIL``    R       0           NCH - 1:0 line buffer of channel
                                                CHANNELS p + c, then law bank 0,
                                                law bank 1, apodization bank 0,
                                                apodization bank 1 in bits NCH to
                                                NCH + 3
0x0020     ``LINE_COUNT``   R       0           15:0 lines completed, modulo 65,536
0x1000     law bank 0       RW                  256 words
0x1400     law bank 1       RW                  256 words
0x2000     apod. bank 0     RW                  256 words
0x2400     apod. bank 1     RW                  256 words
=========  ===============  ======  ==========  =========================================================

``STATUS`` bit 4 resets to 1, so that the first line uses bank 0. A read of
``ARM`` or ``BIST`` returns 0. The time from a ``BIST`` write to ``STATUS``
bit 6 is given in the specification section 9. The memory contents are
those of the specification section 7, and a read returns a word as written.

``ERRORS`` bit 7 applies from revision 1.4 (ECO 1, release 1.4) on and is
reserved before it. A cascade word sets the bit at the ``clk`` edge that
samples its ``cas_in_valid`` at 1, if bit 0 of the ``CONTROL`` register is 1
in the cycle that this edge ends, in a line or between lines. The bit takes
the register's head bit, not the copy that the sequencer takes with an arm
(specification section 5.1). Counted as in section 3.3, a ``CONTROL`` write
takes effect at edge 4, so a word sampled at edge 4 is judged by the old
head bit and a word from edge 5 on by the new one, also during a line that
was armed with the old value. A write of 1 to bit 7 (byte strobe 0 set)
clears it at edge 4, and a word sampled at that edge sets it again. A core
reset clears the bit. The core leaves reset at the third ``clk`` edge after
``rst_n`` rises, so the fourth edge is the first at which a word can set it.
Because ``CONTROL`` resets to 1, a chip whose cascade input carries words
after a core reset shows bit 7 until its head bit is written 0 and the bit
is cleared. Bits 31:8 of ``ERRORS`` stay reserved.

3.3 Command timing
------------------

A command that finds no other in progress moves to the core as listed
below. The edges are rising ``clk`` edges, counted from the ``s_axi_aclk``
edge that accepts the write's last half or the read address (edge 0).

=======  ===================================================================
Edge     Event
=======  ===================================================================
2        the slave passes the command to the core
3        the core copies the command
4        a register write takes effect. A bank access is judged busy or free
         by the state of the cycle that ends at this edge
=======  ===================================================================

A start that the chip skips sets ``ERRORS`` bit 0 at the second ``clk``
edge after the edge that samples its ``smp_valid``.

3.4 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one register,
bank or unit, and the bench run (``test=``) that checks it.

==============================================  ===================================================  =================
Requests                                        Outcome                                              Run
==============================================  ===================================================  =================
AXI write and read that start to wait at the    the write first, so a read of the same address       ``axi``
same edge                                       returns the written value
a read that waits before a write of the same    the read first, with the old value                   ``conflicts``
address, also while only one half of the
write has been accepted
a write that waits before a read of the same    the write first, so the read returns the new value   ``conflicts``
address
two writes to one register                      performed in the order of their acceptance, each     ``axi``,
                                                with its own byte strobes                            ``conflicts``
AXI transaction while the core is in reset      not accepted, or answered with SLVERR (section 3.1)  ``resets``
a reset of either domain during a transaction   specification section 3.2                            ``resets``
between the clocks
samples and cascade inputs while the core is    ignored, also in the first cycles after the release  ``resets``
in reset
AXI access to the bank pair of the current      SLVERR, no effect, from the bank swap at arm         ``axi``
line while the sequencer loads or runs it       acceptance until the line has drained. The other
                                                pair is free
AXI access judged in the cycle in which a       judged by the pairs as before the swap. From the     ``conflicts``
pending arm is taken (the bank swap)            next cycle the pairs have changed roles
AXI access to any bank while BIST runs          SLVERR, no effect                                    ``bist``
arm while an arm is pending                     no effect                                            ``axi``
arm while a line is loaded, during a load or    pending, taken when the line has drained             ``conflicts``,
a line                                                                                               ``axi``
``ARM`` write that takes effect at the edge     pending, taken when the next line has drained        none
that takes a pending arm (the edge after the
line's last cycle)
arm while BIST runs                             ignored, nothing pending                             ``bist``
BIST start while an arm is pending or the       ignored                                              ``bist``
sequencer is not idle
``BIST`` write that takes effect at the edge    ignored, as during the line                          none
after a line's last cycle
BIST start while BIST runs                      ignored                                              ``bist``
core reset while a line is armed or BIST runs   the arm or the run is cancelled                      ``resets``, ``bist``
``ERRORS`` write-1-to-clear that takes effect   the bit stays set. A new error one edge earlier is   ``conflicts``
at the edge that sets a new error on that bit   cleared
the same for bit 7 and a cascade word at a      the bit stays set. A word one edge earlier is        ``conflicts``
head chip (from revision 1.4)                   cleared
``CONTROL`` write that takes effect at the      bit 7 judges the word by the old head bit, and a     ``conflicts``
edge that samples a cascade word (from          word at the next edge by the new one
revision 1.4)
``START_DELAY`` or ``CONTROL`` written during   the sequencer copied them when it took the arm, so   ``axi``,
a load or a line                                the change applies from the next line                ``conflicts``
``smp_valid`` start while the load runs, or     the line is skipped and the late-arm bit is set      ``errors``
in a line's drain while an arm is pending       (specification, section 5.2)
``smp_valid`` off the six-cycle schedule        the slot-error bit alone is set, also while an arm   ``slot``
during a line                                   is pending, and the line keeps its schedule
arm of a head line while the FIFO holds local   the FIFO is emptied when the load begins and no      ``conflicts``
sums of the last line                           word leaves (specification, section 5.1)
cascade input while the FIFO holds 16 entries   the input is added to the FIFO head as usual. A      ``conflicts``
                                                local sum that finds 16 entries is dropped and sets
                                                the overflow bit
local sum that finds 16 entries in the cycle    the local sum is dropped                             ``conflicts``
in which the FIFO head leaves
other cascade errors                            specification section 6                              ``errors``
==============================================  ===================================================  =================

A local sum that meets a full FIFO in the cycle in which the head leaves
is dropped, as the specification (section 6) requires. Record 6 of
``test=conflicts`` makes them meet in every run.

4 Partition ports
=================

The ports of ``rxbf_partition`` are listed below. Every input except
``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is captured by a register
at its pin, and every output leaves from a register. A cycle named below is
that of the value at the pin.

==========================  ======  ==================  ==============================================================
Port                        Dir     Width               Function
==========================  ======  ==================  ==============================================================
``clk``                     in      1                   root-gated core clock
``rst_n``                   in      1                   reset, asynchronous assertion, release timed from the top
``test_mode``, ``scan_en``  in      1, 1                test controls
``scan_in``, ``scan_out``   in/out  4, 4                scan chains
``smp_data``                in      ``CHANNELS`` x 14   local channel c in bits 14c + 13 to 14c
``smp_valid``               in      1                   as at the top
``ld_valid``                in      1                   load word valid
``ld_kind``                 in      2                   0 Q, 1 DQ, 2 U, 3 weights
``ld_channel``              in      3                   local channel
``ld_beam``                 in      2                   beam, or for weights bit 0 the buffer half
``ld_data``                 in      32                  the word
``ctl_line_start``          in      1                   1 for one cycle at t0 + 2
``ctl_line_active``         in      1                   1 in the slots of the line, 0 to D + L - 1
``ctl_advance``             in      1                   1 in slots D to D + L - 1
``ctl_zone_parity``         in      1                   buffer half of the zone of the slot's output
``ctl_zone_beams``          in      4                   beam mask of the zone of the slot's output
``ctl_line_channels``       in      ``CHANNELS``        channels in the line's aperture
``ctl_line_beams``          in      4                   beams used in the line
``ctl_slot_error``          out     1                   1 for one cycle on a sample off the schedule
``psum_sum``                out     16 + clog2(CH)      partial sum
``psum_beam``               out     2                   its beam
``psum_valid``              out     1                   its valid
``mbist_start``             in      1                   1 for one cycle to start BIST
``mbist_done``              out     1                   1 from the end of a BIST run until the next start
``mbist_fail``              out     ``CHANNELS``        one bit per SRAM, valid while done
==========================  ======  ==================  ==============================================================

The per-slot inputs ``ctl_line_active``, ``ctl_advance``,
``ctl_zone_parity`` and ``ctl_zone_beams`` are taken from the pin in slot
cycle 5 and hold for the slot that follows. ``ctl_line_channels`` and
``ctl_line_beams`` hold the values of the line from cycle t0 - 2 at the
latest until the pipeline has drained. Outside a line the partition takes
the cycle after each registered ``smp_valid`` as slot cycle 5, and
``ctl_line_active`` and ``ctl_advance`` are 0. A load word at the pin in
cycle t takes effect at the end of cycle t + 3. Every term load reaches the
pin by t0 - 3, and the weights of a zone by t_G - 4 of its first output. A
load of kind 0 to 2 is made only outside a line. A weight load writes the
half ``ld_beam[0]`` of the channel's buffer, and a zone uses half z mod 2.
Terms and weights may be loaded in any order.

The partial sum of beam b for output n is on ``psum_*`` at the latency
of rule P6 below, counted from its G cycle t_G (slot D + n, slot cycle b).
``psum_valid`` is 1 for the beams of ``ctl_zone_beams`` in slots
with ``ctl_advance`` = 1. In every other cycle ``psum_valid``,
``psum_beam`` and ``psum_sum`` are 0. A channel whose bit of
``ctl_line_channels`` is 0 adds nothing to the partial sums, whatever its
weights, and weight loads into either half of its buffer may come in any
cycle of the line.

``ctl_slot_error`` is judged in the slots in which ``ctl_line_active`` is
1, where the registered ``smp_valid`` must be 1 in slot cycle 4 and 0 in
the other cycles. An extra pulse between two samples reloads the sample on
``smp_data``. Outputs read 0 from the cycle after ``rst_n`` falls at the
pin.

A BIST run starts at a taken ``mbist_start``, and a reset cancels it
without a done flag. ``mbist_fail`` is cleared at the start and collects
the run's faults.

The rules in the table below were taken from the frozen RTL when the
partition's bench was written, because the specification did not give them
at the partition's pins. The design review (section 3) gives the reason
that each is acceptable, under the same ID.

====  =========================================================================
ID    Rule taken from the RTL
====  =========================================================================
P1    A pin value of ``smp_valid`` in cycle t that breaks the slot rule sets
      ``ctl_slot_error`` in cycle t + 2, for one cycle.
P2    A slot whose sample pulse is missing writes the sample of the last pulse
      again.
P3    The terms of a channel or beam that a line leaves out (its bit of
      ``ctl_line_channels`` or ``ctl_line_beams`` is 0) hold over that line,
      so a later line may use them without a new load.
P4    A reset clears every term, both weight halves and the BIST flags, but
      not the line buffers.
P5    ``mbist_done`` falls 2 cycles after a taken start. A start in cycles
      t + 1 to t + 5,122 of a run started in cycle t is ignored, and a later
      one is taken.
P6    The partial sum of G cycle t_G is on the pins in cycle t_G + 10.
P7    ``mbist_done`` rises 5,124 cycles after the ``mbist_start`` that starts
      its run.
====  =========================================================================

The partition's own testbench (``tb/rxbf_partition_tb.sv``) is the
design bench of its sign-off. Its runs are listed below. Each run plays
pins and expected outputs that the reference model writes for every cycle
(``make partition-cases``), and judges ``psum_*``, ``ctl_slot_error``,
``mbist_done``, ``mbist_fail`` and ``scan_out`` in every cycle after the
first cycle of reset. The ``loads`` and ``bist`` runs first run checks of
their own, which compare the partial sums of four passes with each other
and time ``mbist_done`` from ``mbist_start``.

=================  ==========================================================================
Run                What it drives and checks
=================  ==========================================================================
``test=workload``  the top's four full-load lines as copy 1 sees them, with the other copies'
                   words on the load bus; the last line is the window of the partition's power
``test=zones``     zones with changing beam and channel masks, full-scale samples and weights,
                   a line with no channel in the aperture
``test=steered``   steered beams whose U falls, and terms that no geometry gives
``test=lags``      a line longer than the buffer from U near 0, the shortest and longest
                   delays, and beams parked 4,096 samples ahead
``test=held``      lines that leave channels and beams out, and a later line on their held
                   terms
``test=slot``      an extra and a missing sample pulse inside a line, and pulses between lines
``test=resets``    resets in mid-line, in mid-load and in a BIST run, a load in the first
                   cycle after a reset, a line on reset terms, BIST done timing
``test=loads``     both weight halves ahead of the terms, weights between the terms of each
                   channel, weight words in every free bus cycle of a line into a channel
                   outside it, a later line on the weights they left, one extra sample
``test=bist``      a start held for two cycles, starts in mid-run and in the last cycle that
                   ignores one, a start in the first cycle that takes one, resets in a run
                   and while done is shown, a start in the first cycle after a reset
=================  ==========================================================================
