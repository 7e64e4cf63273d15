.. ======================================================================
.. specification.rst
.. Sweetgrass-RXBF receive beamformer specification
.. ======================================================================

==========================================
Sweetgrass-RXBF receive beamformer
==========================================

1 Design
========

RXBF is the digital receive beamformer of an ultrasound receive chip. It takes 12 channels of 14-bit samples at 25 MS/s from the on-die ADCs, delays
every channel for dynamic receive focusing, interpolates each delayed channel
to 1/8 of a sample, weights it for apodization and sums all channels into
four parallel receive beams. Four chips in a probe form a 48-element aperture
by passing partial beam sums along a cascade. The block delivers four beam
samples every six core cycles.

The block is built in IHP SG13G2 for a 150 MHz core clock at the slow corner
(1.08 V, 125 C). It has two physical levels. The partition ``rxbf_partition``
serves ``CHANNELS`` channels, is hardened once and is placed four times
(``u_partition0`` to ``u_partition3``, west to east). The top ``rxbf_top``
holds the partitions, the beam sum, the cascade, the line sequencer, the
AXI4-Lite port and the four focal-law and apodization memories.

Signal interfaces, registers and the outcome of colliding requests are given
in the interface specification. This document gives
the function, the number formats and the implementation sizes.

2 Parameters
============

Every width in the RTL is derived from the parameters below.

=====================  ==========================  ==================================
Parameter              Value                       Note
=====================  ==========================  ==================================
``CHANNELS``           3                           channels per partition (2 to 5)
partitions             4                           fixed
``NCH``                4 x ``CHANNELS`` = 12       channels of one chip
beams                  4                           parallel receive beams
slot                   6 clk cycles                one input and one output sample
sample                 14 bits, two's complement
line buffer            512 samples per channel     one 256x32 SRAM, two samples a word
phase                  3 bits                      eight interpolation phases
FIR                    4 taps, fixed coefficients
weight                 8 bits, unsigned            value / 256
``ZONES``              16                          min(16, (256 - 12 x NCH) / 2)
channel output         16 bits, two's complement
partial sum            16 + clog2(``CHANNELS``)    18 bits with three channels
local sum              partial sum + 2 = 20 bits
cascade sum            24 bits, two's complement   with a 2-bit beam index
=====================  ==========================  ==================================

The largest cascade sum is 48 x 10,240 x 255 / 256, about 490,000, for
``CHANNELS`` = 3 over a cascade of four chips, and 816,000 for 80 channels
with ``CHANNELS`` = 5.
Both lie well inside the 24-bit range (8,388,607), so the cascade sum
saturates only on an input that no upstream chip can send.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two functional clocks and one test clock.

==================  ============================  ===============================================
Clock (SDC = port)  Period                        Domain
==================  ============================  ===============================================
``clk``             6.666 ns (150 MHz)            partitions, sequencer, sums, cascade, all SRAMs
``s_axi_aclk``      13.332 ns (75 MHz)            AXI4-Lite slave
shift clock         50 ns (20 MHz), both ports    every scan flop, in shift mode
==================  ============================  ===============================================

``s_axi_aclk`` comes from the same source as ``clk``, and each of its rising
edges coincides with a rising edge of ``clk``. Paths between the two domains
are timed as single-cycle paths of 6.666 ns and have no synchronizer. The
core side never needs to know the AXI phase.

3.2 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous and
release passes through a two-flop synchronizer in the top (``rxbf_reset_sync``).
The core release is then retimed by one register per partition and one for
the top's own core logic, all on the ungated clock, so that the four
partitions and the top's core logic leave reset in the same cycle. A partition
uses its ``rst_n`` pin as an asynchronous reset without a synchronizer of
its own.

The registers of the toggle handshake (section 3.3) and the two domain
state registers are cleared synchronously, never asynchronously, so that a
reset of one domain reaches the other only as a timed edge. The register
block, the sequencer, the bank module and the top's BIST hold every input
of the bank macros and all of its fan-in in the core domain. Their
registers take the bank reset as their asynchronous reset, so that they
clear just after a ``clk`` edge and never inside a macro's setup or hold
window. The error bits of the register block reach no macro and keep the
core reset. The bank reset comes from a second two-flop synchronizer, of
the assertion alone, whose first stage samples the synchronized core
reset. In shift mode the bank reset is the ``rst_n`` port, as the release
registers' reset is. Every other register has an asynchronous reset from
its domain's reset. The clocks must run during every reset.

The minimum lengths are given below. A pulse of four ``clk`` periods holds
four rising ``clk`` edges and two rising ``s_axi_aclk`` edges, wherever it
starts.

====================  ==========================================  ==========================================
Reset                 Minimum length                              Edges that the pulse must hold
====================  ==========================================  ==========================================
``rst_n``             4 ``clk`` cycles (26.7 ns)                  three ``clk`` edges
``s_axi_aresetn``     2 ``s_axi_aclk`` cycles (26.7 ns)           one ``s_axi_aclk`` edge and the ``clk``
                                                                  edge after it
====================  ==========================================  ==========================================

The assertion of ``rst_n`` clears the synchronizer stages and the release
registers at once, and through them every core register with an
asynchronous reset from the core reset, in the partitions as well as in
the top. The line pipelines, the sum tree, the cascade and its FIFO are
therefore cleared without a clock edge, and the root clock gates reset to
open. The edges inside the pulse then clear the rest. The core state
register and the bank reset's first stage fall at the first ``clk`` edge.
The bank reset falls at the second and clears the register block, the
sequencer, the bank module and the top's BIST just after it, so these run
on unchanged for two edges. The delayed copy of the core state register
also falls at the second edge, and the core's request copy, command copy,
acknowledge toggle and response registers clear at the third. The AXI slave reads the core state register directly and sees
it low at the first ``s_axi_aclk`` edge after the first ``clk`` edge,
which is the second or the third ``clk`` edge. At that edge it drops its
ready outputs, clears its request toggle and command registers, and ends
a command in progress with SLVERR. Four cycles hold all of this with one
``clk`` edge to spare, so the ready outputs are already low when
``rst_n`` rises. A shorter pulse can end before the AXI side has seen the
core in reset. The synchronizer keeps the core in reset for three more
``clk`` edges after the release, which is a margin that the minimum does
not count on.

The assertion of ``s_axi_aresetn`` clears every register of the AXI slave
and its ready and valid outputs at once. At the first ``s_axi_aclk`` edge
in the pulse the AXI state register falls, and the request toggle and the
command registers clear. The core reads the AXI state register directly
and clears its handshake registers at the next ``clk`` edge, which comes
before the second ``s_axi_aclk`` edge. Two ``s_axi_aclk`` cycles therefore
hold every edge that the AXI reset needs, in both domains.

After ``rst_n`` rises, the core logic leaves reset on the third ``clk``
edge (two synchronizer stages and the release register). The bank reset
rises one edge later, at the fourth, so the register block, the sequencer,
the bank module and the top's BIST leave reset then, before any command,
arm or line can reach them. After ``s_axi_aresetn`` rises, the AXI slave
leaves reset on the second ``s_axi_aclk`` edge. Whichever reset was released, the AXI ready outputs
rise at the third ``s_axi_aclk`` edge after the release (interface
specification, section 3.1).

Both resets must be applied at power-up, each for at least its minimum
length. They may come together, one after the other in either order, or
overlapping. Until its own reset the AXI slave can show a response that
no transaction asked for. While the core is in reset the slave answers
any command that it holds with SLVERR, so the core never takes a command
from a slave that has not been reset.

A reset of the core domain alone does the following.

* Every core register returns to its reset value, the configuration
  registers included. The SRAM contents are kept. A bank access that
  stands at the macro in the cycle of the assertion is made or not. A
  host write that the core had copied can still be made at its own word
  in the cycle after it, and no other word changes. A BIST run is cancelled with the SRAMs partly
  overwritten (section 9).
* A line in progress ends. ``cas_out_valid`` falls at once and stays low.
  A pending arm and a BIST run are cancelled.
* The AXI slave stops accepting new transactions (``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` low) within two ``s_axi_aclk``
  cycles of the assertion and until the third ``s_axi_aclk`` edge after
  the release. A transaction that was accepted and not yet answered is
  answered with SLVERR. A write answered so may already have been
  performed, if the core had copied it before its reset, and a write
  answered with OKAY was performed.
* Samples and cascade inputs are ignored. None of them starts a line or
  sets an error bit, also in the first cycles after the release. From
  revision 1.4 on, a cascade word after the core's release can set
  ``ERRORS`` bit 7 (section 13).
* Both toggles of the handshake restart from 0.

A reset of the AXI domain alone does the following.

* The AXI slave returns to idle with every ready and valid output low. A
  transaction in progress is dropped without a response.
* A command that the core has already copied (section 3.3) is performed in
  full. One that it has not copied is lost.
* The core handshake restarts from 0. The line, the sequencer and the
  cascade go on unchanged, and so do the configuration registers.

The bench run ``test=resets`` applies each reset at its minimum length,
alone and together, in mid-line and in each ``clk`` cycle of a bank write
and of a bank read, and makes a write and a read in the first cycle after
each release. ``make reset-random`` repeats the run from a random
two-state start of every register at three seeds for each power-up order.
In simulation a flop whose reset net starts low sees no falling edge, and
behind a closed clock gate it would keep its random value, which a flop
with a level-sensitive reset does not do. The random-start runs therefore
begin with one ``rst_n`` pulse that sets the release registers before the
power-up order is applied, and the reset of a flop whose net starts low is
left to the four-state check (``make x-check``).

3.3 Command handshake
---------------------

AXI commands pass to the core by a request toggle and return by an
acknowledge toggle. The AXI side holds the address, data, strobes and
direction stable from the toggle until the acknowledge. The core copies the
whole command into its own registers in the cycle in which it sees the
request toggle differ from its copy, and acts only on that copy. It returns
the read data in a register that it sets before it toggles the acknowledge.

Each side keeps a state register that the other side reads. The AXI side's
register is 1 while the AXI domain is out of reset, and the core side's is
1 while the core domain is out of reset. While either is 0, both toggles
and the core's copy are held at 0.

3.4 Modes
---------

Two modes are defined.

========  ==============  ============  ===================================================
Mode      ``test_mode``   ``scan_en``   Behaviour
========  ==============  ============  ===================================================
func      0               0             normal operation, ``scan_out`` is 0
shift     1               1             20 MHz on both clock ports, every clock gate open
                                        through its test enable, reset synchronizers
                                        bypassed so that the reset ports drive the flops
========  ==============  ============  ===================================================

4 Channel data path
===================

4.1 Slot schedule
-----------------

Samples come every sixth ``clk`` cycle during a line. If ``smp_valid`` is 1
at the port in cycle t0 + 6s, where s is the sample index in the line, slot
s starts with slot cycle 0 in cycle t0 + 6s + 3. Sample s is written into
the line buffer at the end of slot cycle 0 of slot s. Each channel's SRAM
captures its accesses at the end of the slot cycles below, and its enable
is low in every other cycle.

============  ======  ===========  ===========  ===========  ===========  ======
Slot cycle    0       1            2            3            4            5
============  ======  ===========  ===========  ===========  ===========  ======
SRAM access   write   read beam 0  read beam 1  read beam 2  read beam 3  idle
============  ======  ===========  ===========  ===========  ===========  ======

The pipeline of beam b starts in slot cycle b. The stages are listed below.

=======  =========  ====================================================================
Stage    Cycle      Work
=======  =========  ====================================================================
G        b          advance the recursion, step u, decide the word fetch
A        b + 1      drive the SRAM's inputs, captured by the macro at the end of the cycle
M        b + 2      SRAM access, DOUT captured by the register at the macro pins
W        b + 3      shift the word into the beam's window
F1       b + 4      select four samples and the phase's coefficients
F2       b + 5      four products
F3       b + 6      sum of the products, rounded (FIR output)
P1       b + 7      apodization product
P2       b + 8      rounded channel output, masked by the compute enable
S        b + 9      partition adder tree, registered partial-sum port
=======  =========  ====================================================================

From the end of G to the registered word in the window (end of W) is three
cycles, against the limit of four. The window of beam b is complete two
cycles before its next update in cycle b + 6.

4.2 Line buffer
---------------

Word k of a channel's SRAM holds samples 2k (bits 15:0) and 2k + 1
(bits 31:16) modulo 512, each sign-extended from 14 to 16 bits. Sample s is
written to address s[8:1] with the bit mask selecting the half s[0]. The
write pointer is the slot index s, common to every channel of the chip.

4.3 Delay recursion
-------------------

For output sample n of a beam, an element at X samples from the beam's
origin and a steering angle theta, the echo arrives at input sample
n/2 + sqrt(q(n)), with q(n) = n^2/4 - n X sin(theta) + X^2. Each channel and
beam keeps three terms, held exactly as integers.

=========  ==============================  ==========================================
Term       Format                          Meaning
=========  ==============================  ==========================================
Q          32 bits, two's complement       256 q(n)
DQ         32 bits, two's complement       256 (q(n + 1) - q(n))
U          16 bits, unsigned               8 sqrt(q(n)), rounded to the nearest
=========  ==============================  ==========================================

The second difference of 256 q is exactly 128. At the G stage of output n
the generator computes

* Q(n) = Q(n - 1) + DQ(n - 1) and DQ(n) = DQ(n - 1) + 128,
* up = the number of j in 1 to 4 with (2 U(n - 1) + 2j - 1)^2 <= Q(n),
* down = the number of j in 1 to 4 with j <= U(n - 1) and
  (2 U(n - 1) - 2j + 1)^2 > Q(n),
* U(n) = U(n - 1) + up - down.

The squares are exact, and Q(n) is compared as a signed number. U is
therefore the nearest integer to 8 sqrt(Q/256) whenever that moves by at most
four eighths per output, which the geometry guarantees
(``|d sqrt(q)/dn| <= 1/2``). U can fall as well as rise, which elements on the
steered side of a beam need in the near field. The terms loaded for a line
are those of n = -1, so that the first G stage yields output 0.

The read position of output n, in eighths of a sample, is
P(n) = 4n + U(n). Its integer part i(n) = P(n) >> 3 selects the samples and
its fraction P(n) & 7 selects the FIR phase. P advances by 0 to 8 eighths
per output, so the read position never moves back.

4.4 Beam window
---------------

Each beam of each channel keeps a window of three words and the index T of
its newest word (14 bits, two's complement). Output n uses samples i - 1 to
i + 2, which lie in words (i - 1) >> 1 to (i + 2) >> 1. At the G stage the
generator computes the word that the output needs, N = (i + 2) >> 1, and
fetches at most one word.

* If T < N, the word to fetch is F = max(T + 1, N - 2). Otherwise no word
  is fetched.
* A word F >= 0 is fetched only once both of its samples are written, that
  is when 2F + 1 <= s in slot s. Otherwise nothing is fetched in this slot.
* A word F < 0 lies before the start of the line. It is not read, and zero
  is shifted in.
* A fetched word is shifted into the window at W, the oldest word is
  dropped, and T becomes F.

At line start T is set to -8192 in every window, so that a window reads as
zero until its words are fetched, whatever an earlier line left in it. In the
slots before the first output (section 5.3) the G stage does not advance the
terms, and it computes N from the terms of n = -1 with P = U - 4, so that the
windows fill before output 0. A sample of the window outside words T - 2
to T reads as zero.

The host must choose the start delay D and the terms so that, for every
output, the newest tap trails the write pointer (i(n) + 3 <= n + D) and the
oldest tap lies within the buffer (n + D - i(n) + 1 <= 500). Both hold for a
48-element aperture (or the planned 64) with D of at least the largest element distance plus 4
(about 160 slots).

4.5 Fractional-delay FIR
------------------------

The FIR output for taps x(i - 1), x(i), x(i + 1), x(i + 2) and phase f is
y = (sum of h(f, t) x(i - 1 + t) + 128) >> 8, with an arithmetic shift. The
coefficients are the cubic Lagrange interpolator at fraction f / 8, rounded
to integers that sum to 256 in every phase.

=======  ========  ========  ========  ========
Phase    h(f, 0)   h(f, 1)   h(f, 2)   h(f, 3)
=======  ========  ========  ========  ========
0        0         256       0         0
1        -9        236       34        -5
2        -14       210       70        -10
3        -16       179       107       -14
4        -16       144       144       -16
5        -14       107       179       -16
6        -10       70        210       -14
7        -5        34        236       -9
=======  ========  ========  ========  ========

The sum of absolute coefficients is at most 320, so y lies within
+-10,240 and fits 15 bits.

4.6 Apodization and sums
------------------------

The channel output of beam b is c = (y w + 128) >> 8 for the weight w of
the channel and beam in the output's zone. A channel outside the zone's
channel mask, or a beam outside its beam mask, gets the weight 0 from the
sequencer. The partial sum of a partition is the sum of its channels'
outputs, and the local sum of the chip is the sum of the four partial sums.

5 Line sequencing
=================

5.1 Arm and load
----------------

The sequencer is idle between lines. The host writes the next line's terms,
zone table and weights into the inactive banks and arms the sequencer. An
arm is held as pending until the sequencer is idle. The sequencer then
swaps banks, copies the start delay and the head setting, reads the zone
table, and loads the terms of every channel and beam and the weights of
zone 0 over the load bus. Loading takes 203 cycles from the take of the
arm. For an arm written while the sequencer is idle, a line start whose
``smp_valid`` comes 203 or more cycles after the edge at which the ``ARM``
write takes effect (interface specification, section 3.3) runs, and an
earlier one is skipped. For an arm that was pending during a line, a start
whose ``smp_valid`` comes in cycle t0 + 6 (D + L) + 228 or later runs, and
an earlier one is skipped. The cascade FIFO and the cascade pipeline are
emptied when the load begins, in the cycle after the arm is taken
(t0 + 6 (D + L) + 26 for an arm that was pending during a line). A cascade
input in the two cycles before that may be sent or dropped, and one from
then on is dropped.

5.2 Line start
--------------

A line starts on an event that every chip of the cascade sees in the same
cycle. The AFE holds ``smp_valid`` low between lines and starts it at the
transmit. The converters run without pause, so between lines ``smp_data``
still carries a new sample of every channel every sixth cycle, which no
register takes while ``smp_valid`` is low. The idle workload drives the
sample bus in the same way. A loaded sequencer starts its line at the first ``smp_valid``
after at least six cycles without one, and that sample is sample 0. A chip
looks for no line start from sample 0 to sample D + L of its line, so a gap
there is only a slot error. A start after sample D + L, in the drain, is
seen. After a reset the six quiet cycles count from the sequencer's
release, one ``clk`` edge after the core's (section 3.2). A chip that sees
such a start while its load is running, or in a line's drain while an arm
is pending, skips the line and sets the late-arm error.
It finishes its load and waits for the next start. An arm that comes while a
loaded line waits for its start is held pending and taken after that line
has drained. During the line ``smp_valid`` must be 1 exactly every sixth
cycle, for at least D + L + 1 samples. Each partition checks this and reports a slot error, but the
line goes on by its own schedule.

5.3 Outputs and zones
---------------------

Output n is computed in slot D + n, where D is the programmed start delay.
The line has L outputs, the sum of its zone lengths. Output n belongs to
zone z when it lies among that zone's outputs in table order. For output n
the chip sends one cascade sample for each beam in the zone's beam mask, in
beam order. Before each zone boundary the sequencer loads the next zone's
weights into the inactive half of every channel's weight buffer, and the
half in use follows the output through the pipeline. A zone must be at
least 8 outputs long, so that its weights are loaded in time. The line ends in cycle t0 + 6 (D + L) + 25, after the last output has
left the head chip. The root gates then close, ``LINE_COUNT`` counts the line and a pending arm
is taken. The sequencer does not wait for the FIFO to empty, and the next
load empties it.

6 Cascade
=========

Each chip computes its local sums on the same schedule. Local sums wait in
a 16-entry FIFO with their beam index. The head chip ignores ``cas_in_*``
and sends each local sum as soon as it is in the FIFO. Any other chip adds
its FIFO's head to each cascade input that arrives during its line. The
path from ``cas_in_*`` to ``cas_out_*`` is an input register at the west
edge, a pipeline register near the middle of the die, and the add into the
output register at the east edge, three cycles against the limit of four.

The cases below set a sticky error bit and have the outcome given.

=====================================  ===========================================================
Case                                   Outcome
=====================================  ===========================================================
beam index differs from the FIFO head  the sum is sent with the cascade input's beam index
cascade input with the FIFO empty      the cascade input is sent on unchanged
local sum with the FIFO full           the local sum is dropped
sum outside the 24-bit range           the sum is saturated
=====================================  ===========================================================

A cascade input is taken in cycles t0 + 3 to t0 + 6 (D + L) + 26 of the
chip's line, and at any time while its FIFO holds data. A cascade input at
the port in cycle c meets the FIFO as it stands in cycle c + 2 and takes its
head at the end of that cycle. The local sum of output n and beam b enters
the FIFO at the end of cycle t0 + 16 + 6 (D + n) + b. A local sum that
finds 16 entries in the FIFO is dropped, even if the head leaves in the same
cycle. A chip that skips a line sends nothing on ``cas_out_*`` during it.

From revision 1.4 on, a cascade word at a head chip sets ``ERRORS`` bit 7
(section 13).

7 Memories
==========

All 16 memories (NCH + 4, with NCH = 12) are the kit's
``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the wrapper ``rxbf_sram_256x32``,
with ``A_DLY`` tied to 1. The memory maps are given below.

==================  =====  ===================================================================
Memory              Count  Word w
==================  =====  ===================================================================
line buffer         NCH    samples 2w and 2w + 1 of the channel (section 4.2)
focal-law bank      2      w < 12 NCH: term k = w mod 3 (0 Q, 1 DQ, 2 U in bits 15:0) of
                           channel c and beam b, with w = 3 (4c + b) + k.
                           12 NCH <= w < 12 NCH + 2 ZONES: zone table
apodization bank    2      w = NCH z + c for zone z and channel c, weight of beam b in byte b
==================  =====  ===================================================================

Zone z of the table stands in two words of the focal-law bank. Word
12 NCH + 2z holds the zone length in outputs (bits 11:0) and the beam mask
(bits 15:12). Word 12 NCH + 2z + 1 holds the channel mask (bit c for
channel c). A length of 0 ends the table, and so does zone ZONES - 1. The
apodization bank holds word NCH z + c for zone z and channel c, with the
weight of beam b in byte b. The line length must not exceed 4,096 outputs.

8 Clock gating
==============

Clocks are gated in the hierarchy below. Every gate is the kit's
``sg13g2_slgcp_1`` behind the wrapper ``rxbf_clock_gate``, with its test
enable on ``scan_en``. An enable is computed by a register of the gate's own
level.

==============  =========  =================  ========================================  ==================================================
Gate            Level      Count              Clocks                                    Enabled while
==============  =========  =================  ========================================  ==================================================
root            top        one per partition  the whole partition                       reset release, a line that uses any of its
                                                                                        channels, BIST, or shift
datapath        top        one                sum pipeline, FIFO, cascade registers     a line is running or the FIFO holds data
sum stage       top        three              partition sum inputs, pair sums, local    the schedule brings a local sum into the stage
                                              sum
FIFO entry      top        one per entry      one local-sum FIFO entry                  a local sum is written into the entry
control         top        one                sequencer read engine, read data, slot    a load, a drain, a job or its reads, a slot step
                                              state, line count                         or line start, the cycle after a job start, or
                                                                                        reset
command         top        one                configuration and bank request registers  a command copy is new, or reset
BIST            top        two                the top's BIST controller, the            a BIST run, from its request to the done flags, or
                                              partitions' BIST flags in the top         reset
bank            top        one per bank       bank wrapper registers                    the bank is accessed
channel         partition  one per channel    sample register, stage flags, SRAM        the channel is in the line's aperture, a load
                                              controls                                  for the channel, BIST
SRAM output     partition  one per channel    line-buffer output register               the cycle after a read, BIST
gather          partition  one per channel    generator gather stage                    a gather for a beam of the line, and every
                                                                                        cycle outside the slots of a line
test            partition  one per channel    generator test stage                      the cycle after an enabled gather
term            partition  four per channel   that beam's terms and newest index        the beam's G cycle in a line that uses it, a
                                                                                        term load for the beam
shift           partition  four per channel   that beam's window words                  the beam's W cycle after a fetch shift
tag field       partition  five per channel   tag fields of A, M, W, F1, and F2 to P1   a tag that may carry a flag, or beam 0's tag,
                                                                                        is in the stage
weight          partition  one per channel    weight buffer                             a weight load for the channel
FIR and         partition  five per channel   FIR taps, products and result,            a flagged beam is in the stage
apodization                                   apodization product and output
load            partition  two                load pipeline stages 1 and 2              a load word is in the stage
slot index      partition  one                slot index, position base, word limit     slot cycle 3
BIST            partition  one                BIST controller                           a start, the run until done, and reset
==============  =========  =================  ========================================  ==================================================

A tag may carry a flag when its G cycle belongs to a beam of the line or
to a beam of an advancing zone. The read, shift and compute flags of the
stage tags are clocked by the channel gate in every cycle, so that they
clear behind a flagged beam. The generators' pick selects hold their last
beam in the cycles that gather or update no beam of the line, so that the
arithmetic behind them does not switch. A channel's contribution is masked
to zero at the adder-tree input by its compute flag delayed to stage S.
The partial sum of a partition that is off for the line is masked to zero
in the top.

Every enable of a partition gate is computed from registers alone, because
the partition's inputs go straight into registers at their pins (section
12). The per-slot inputs reach their registers at the end of slot cycle 5,
so the enables for slot cycle 0 that depend on them are taken wider, and
the extra clock edges change no output:

* Beam 0's tag fields are taken in every slot of a channel of the line,
  because its test cycle is slot cycle 5.
* The gather stage is clocked in every cycle outside the slots of a line,
  because a realign may come in any of them. The registered
  ``smp_valid`` picks beam 0 for the realign's cycle.
* In slot cycle 5 the gather of slot cycle 0 (beam 2) follows the slot
  that is ending. A line's first slot therefore gathers beam 2 whether or
  not the line uses it, and the first slot after a line gathers it only for
  a line that uses it. No stage reads that gather outside a line.

The term select of each channel, which a term load takes over from the
update pick, is registered a cycle ahead from the load word in stage 1.

Each partition has 73 gates, whose enables are registers on the ungated
clock, with two exceptions. The SRAM output gate sits behind the channel
gate. The BIST gate's enable is the OR of the ``mbist_start`` pin register
and a run register, because a start must open the gate in the cycle after
the pin. Both change just after a rising edge, while the gate's latch is
closed. The reasons and the power of each are given in the power breakdown
of release 1.1 and the record of release 1.2's power recovery.

The sum stage and FIFO entry gates take the datapath gate's output as
their clock.

Every register of the partition has an asynchronous reset, which clears
it in silicon with no clock edge. A simulation whose reset net starts low
gives the registers no falling reset edge, and they then clear only at a
clock edge while the reset is low. A gate is therefore open in reset where
the registers behind it must hold their reset values before anything else
opens it. These are the root gates, the top's control, command and BIST
gates, and the partition's BIST gate. The partition's BIST controller
drives ``mbist_done``, ``mbist_fail`` and the BIST select of its SRAMs
(its busy flag) from the first cycle after a reset, and the top shows the
done and fail flags in ``STATUS`` bit 6 and in ``BIST_FAIL``, while only a
start opens the controller's gate. Because the root gate is open in reset,
every register on a partition's ungated clock sees such an edge too.

The other 72 gates of a partition are closed in reset, so in such a
simulation the registers behind them keep their start values until the
gate first opens. No partition output leaves from them, because the
partial-sum port is masked by the valid bits of the partition sum and the
slot error comes from the slot check, both on the ungated clock. The table
below gives the reason that none of the start values is used at the top.

==================  ========================================  ================================================
Gate                Registers behind it                       Reason that no reset value is needed
==================  ========================================  ================================================
channel             sample register, stage flags, SRAM        The channel clock runs from cycle t0 at the
                    request registers, DOUT enable            latest. The read and shift flags and the
                                                              requests are replaced before the first G cycle
                                                              in t0 + 3, and the compute flags, which leave
                                                              by t0 + 9, are masked by the partition sum. A
                                                              stale request makes at most one SRAM access, to
                                                              a word that the line writes before it reads it.
                                                              Each sample is loaded before its write.
SRAM output         DOUT register                             A window shift takes it only with the read flag
                                                              of its own G cycle, and BIST reads it two cycles
                                                              after its own read.
gather, test        generator gather and test stages          The gather and the test of each beam load them
                                                              before its G cycle reads them.
term                terms, newest index                       The sequencer loads every term before each line
                                                              (section 5.1), and the first slot of a line sets
                                                              the index of each of its beams to -8192.
shift               window words                              A window reads as zero until its words are
                                                              fetched (section 4.4).
tag field           tag fields                                They are read only with a flag of the same tag.
weight              weight buffer                             The sequencer loads zone 0 before each line and
                                                              each next zone before its boundary (section 5.3).
FIR, apodization    stage registers                           They are loaded when a flagged beam passes and
                                                              read only behind that flag.
load                load pipeline stages 1 and 2              They are read only with their valid bits, which
                                                              run on the ungated clock.
slot index          slot index, position base, word limit     They are set in the first slot cycle 3 after the
                                                              release, at most six cycles after it and before
                                                              any line.
==================  ========================================  ================================================

Rule P4 of the interface specification, by which a reset clears every
term and both weight halves, therefore holds in simulation only for a
reset with a falling edge.

9 Test
======

Every flop is a scan flop. Scan flops are swapped in after the floorplan
and stitched by location after the first global placement. A chain holds at
most 2,000 flops of one clock domain. Each partition has four chains, and the
top has two core chains and one AXI chain, 19 in all. ``scan_out`` is gated
with ``test_mode``. The spare flops of section 10.2 are on no chain, except
that of ``ERRORS`` bit 7 from revision 1.4 on (section 13.3).

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
down r0) with a solid and a checkerboard background on every SRAM of a level
in parallel, through the BIST ports at the core clock. It is started and read
through AXI registers and reports one fail bit per SRAM. BIST overwrites
every SRAM.

A BIST run takes 5,131 ``clk`` cycles, from the ``s_axi_aclk`` edge that
accepts the data of the ``BIST`` write to the first cycle in which
``STATUS`` bit 6 is set. This holds when the write's address is accepted
at the same edge or earlier and no other command is in progress. March C-
makes 10 accesses per word, one per cycle, so 256 words and two backgrounds
take 5,120 cycles, and the start and done paths add 11. The events are
listed below, counted from the edge that accepts the write data.

=======  ================================================================
Cycle    Event
=======  ================================================================
0        write data accepted
2        the slave toggles the request
3        the core copies the command
4        ``STATUS`` bit 5 set
5        ``mbist_start`` at every partition and at the top's own BIST
6        first access of the banks
7        first access in the partitions, after the register at the pin
5,125    last access of the banks
5,126    last access in the partitions
5,128    the top's own BIST done, after the two-cycle read check
5,129    ``mbist_done`` at every partition
5,130    the partitions' done flags registered in the top
5,131    ``STATUS`` bit 5 cleared and bit 6 set
=======  ================================================================

A ``STATUS`` read returns the value of the third ``clk`` cycle after the
edge that accepts its address. A read whose address is accepted 5,128
cycles after the write data returns bit 6 set, and one accepted at 5,126
cycles returns it clear. Both edges fall on ``s_axi_aclk``, so the end of
a run is seen at the AXI port to within two ``clk`` cycles.

10 Floorplan
============

10.1 Outline
------------

The outline is derived from the trial synthesis at ``CHANNELS`` = 3 and
from the die-area goals, which bound a partition to 1.10 mm2 and the die
to 5.76 mm2 at an aspect ratio of 1.584:1 to 1.616:1. The placed cells of a
partition (569,272 um2 with scan flops and repair) need 918,000 um2 of
rows at 62%. With its three SRAMs and their halos (163,227 um2) and a
margin of 10 sites (4.80 um) east and west and one row (3.78 um) north and
south, the partition needs about 1.10 mm2, the bound of its goal.

A partition of W x H um gives a die of (4 W + 143.04) x (H + 374.22) um.
Across, the top adds three channels of 29.76 um and two ring margins of
26.88 um. Up, it adds two ring margins of 26.46 um, the sample buffer
strip of 12.60 um and the top region of 308.70 um. The top region is the
least that holds the 300 um keep-out, the band in which the ring steps
around it and two rows below. At a partition area of 1.10 mm2 the die
becomes smaller and narrower as the partition grows taller, so the height
is the tallest that still meets the least aspect ratio. The cases at the
bound are listed below.

==========  ===========  ===========  ===========  ===============  ============
Rows        H (um)       W (um)       Die width    Width for        Ratio met
                                      (um)         1.584:1 (um)
==========  ===========  ===========  ===========  ===============  ============
404         1,527.12     720.31       3,024.28     3,011.72         yes
405         1,530.90     718.53       3,017.17     3,017.71         no
406         1,534.68     716.76       3,010.09     3,023.70         no
==========  ===========  ===========  ===========  ===============  ============

The partition is therefore 404 rows tall, and its width is rounded down to
the site grid, which gives 720.00 x 1,527.12 um (1,500 sites by 404 rows,
1.0995 mm2). The die is 3,023.04 x 1,901.34 um (5.748 mm2, 1.590:1), inside
both goals. The partition's core is 1,480 sites by 402 rows, and its
placed cells fill 62.1% of its 916,268 um2 of free rows (floorplan check
on the final placement). The margin carries
the pins and no ring, because the top feeds the partition's straps from
above. The chip dimensions are given below.

=====================  ==========================  ==========================================
Item                   Size (um)                   Note
=====================  ==========================  ==========================================
die                    3,023.04 x 1,901.34         5.748 mm2, 1.590:1
ring margin            26.88 (east, west),         core ring, 4.0 to 23.0 um in from the die
                       26.46 (north, south)        edge, and the pins
core                   2,969.28 x 1,848.42         489 rows
sample buffer strip    12.60                       south of the partitions
partition              720.00 x 1,527.12           placed four times, R0
channel                29.76                       routing and buffers only
top region             308.70 tall, full width     sequencer, AXI, banks, sums
keep-out               300 x 300                   x >= 2,723.04, y >= 1,601.34
=====================  ==========================  ==========================================

The channel width is what the core leaves across after four partitions,
(2,969.28 - 4 x 720.00) / 3 = 29.76 um, inside the limit of 30 um. The
top's own logic (about 153,000 um2 with the bank SRAMs left out) cannot
fill 62% of the top region, because the keep-out fixes the region's height
and the four partitions fix its width. The region holds 654,398 um2 of
free rows, so the top's utilization is 23.6% (floorplan check on the
placement of releases 1.3 and 1.4, whose base layouts are the same).

Two rows of two partitions with an east column were laid out as a trial
(run record "Arrangements of the outline at 62% utilization"). With a
plain channel between the rows the top reaches 62% at placement, but the
partitions' buses cannot reach the column through it, and with a band of
top rows between them the top's utilization is about 35%. The row of four
is therefore kept.

10.2 Placement
--------------

The floorplan follows the data flow. Samples enter each partition from the
south edge directly below it, in channel order from the west. Partial sums
leave each partition's north edge into the top region, and the sum tree runs
east along it to the cascade logic beside the keep-out. The cascade input
enters at the west end of the top region, and the output leaves the east
edge below the keep-out. The four banks stand along the north edge of the
top region with their pins facing south, and the AXI pins lie west of them.
``clk`` and ``rst_n`` enter near the middle of the north edge, between the
two bank pairs, and each root gate is placed beside its partition's clock
pin. The test pins lie on the north edge between the east bank and the
keep-out. The top's cells are placed at a target density of 55%, which
spreads them over the region so that global routing in front of the banks
stays within its capacity.

In the partition the three SRAMs are turned so that their pin edge is
vertical, with channels 0 and 1 on the west edge and channel 2 on the east
edge, in the south half, pins facing the centre. Each channel's generator,
address and DOUT registers sit at its macro's pins. Macro halos are 5 um
on the sides without pins and 10 um on the pin edge.

Both levels carry spare cells, so that a later functional change of a few
tens of gates can be made in metal alone. They are placed in clusters after
the first global placement, among the logic as the placer spread it: the
level's cells are cut into bands of equal count from south to north, each
band into groups of equal count from west to east, and a cluster stands at
the median of each group. The band count follows the aspect of the middle
90% of the cells, which gives six bands in the partition and one along the
top region. Each cluster holds two NAND2, two NOR2, two inverters, a
buffer, a MUX2, an XOR2 and a scan flop with reset (``sg13g2_sdfrbpq_1``),
and every spare has a tie cell of its own. The partition has 16 clusters,
144 gates and 16 flops, several times a change of a few tens of gates,
because a change can use only the clusters near it. The top has 8 clusters
along its region, 72 gates and 8 flops. Every spare flop is clocked by
``clk``, so the top's AXI slave, which runs on ``s_axi_aclk``, has no
spare flop on its own clock. The spares and their ties take 0.4 points of
the partition's utilization and 0.2 points of the top's, which the
floorplan check gives apart.

Because the clusters follow the cell count and not the area, the sparse
edges of each level lie far from them. On the final layout of release 1.3
(commit ``c70147c``) a logic cell of the partition lies at a median of
115 um and at most 325 um from the nearest cluster, and one of the top
region at a median of 100 um and at most 784 um, taken as Manhattan
distance from the cell's centre to the cluster's centre. The top's 220
cells in the sample buffer strip and a channel, all of them buffers, lie
1.1 to 2.2 mm from a cluster. The figures of each level and the rule by which the next layout
will spread the clusters are given in the integration notes, section 12.

11 Power grid and IR drop
=========================

The supply is VDD and VSS. The SRAMs' VDD and VDDARRAY pins are on VDD.

11.1 Partition grid
-------------------

The partition's grid is two layers joined by via stacks. The TopMetal1
straps are the partition's supply pins. Positions are strap centres from
the partition's west edge, and the core starts 4.8 um in from it.

=========  =======================================  ==========  ==========  ================================
Layer      Shape                                    Width (um)  Pitch (um)  Position (um)
=========  =======================================  ==========  ==========  ================================
Metal1     rails on every row, VDD and VSS          0.44        3.78 row    row edges
TopMetal1  VDD straps, north-south, full height     6.0         75.6        23.7, ten straps
TopMetal1  VSS straps, north-south, full height     6.0         75.6        61.5, nine straps
=========  =======================================  ==========  ==========  ================================

The first VDD strap lies a quarter pitch (18.9 um) in from the core's west
edge, and each VSS strap half way between two VDD straps. A rail joins
each strap of its net that crosses it by a stack from Via1 to TopVia1. The
SRAMs' Metal4 supply pins run east to west, and each TopMetal1 strap that
crosses one joins it by a stack of Via4 and TopVia1, with no Metal5 strap
between them.

The cuts of a rail's stack are given below. Metal2 is the one layer that
runs short of tracks under the straps, so only the two vias that land on
it are split into single cuts on its tracks, with free tracks between
them. The vias above fill the strap's width.

========  ====  ===================================================
Via       Cuts  Arrangement
========  ====  ===================================================
Via1      3     single cuts on every fourth Metal2 track (1.92 um)
Via2      3     on the same tracks as Via1
Via3      14    one row across the strap
Via4      14    one row across the strap
TopVia1   6     one row across the strap
========  ====  ===================================================

11.2 Top grid
-------------

The top's grid is a ring fed at the taps, TopMetal2 straps over every
column of partition pins, and TopMetal1 straps where the top's own cells
stand. Positions are from the die's south-west corner.

=========  ===============================================  ==========  ==========  ===============================================
Layer      Shape                                            Width (um)  Pitch (um)  Position (um)
=========  ===============================================  ==========  ==========  ===============================================
TopMetal1  ring, north and south sides                      8.0                     VDD 4.0 and VSS 15.0 in from the die edge
TopMetal2  ring, east and west sides, stepped round the     VDD 5.5,                VDD 4.0 to 9.5 and VSS 15.0 to 23.0 in from the
           keep-out                                         VSS 8.0                 die edge or the keep-out's west edge (section 17)
TopMetal2  straps, north-south, over each partition pin     10.0        75.6        VDD 50.58 and VSS 88.38 plus 749.76 for each
           column, from ring to ring or to the step                                 partition, and over the channel straps
TopMetal2  the strap over each channel's VDD strap          9.38                    its west edge 5.0 west of the channel strap's
                                                                                    centre, 749.32 in the first (section 17)
TopMetal1  straps in the same columns, south of the         6.0         75.6        as the TopMetal2 straps, y 25.46 to 39.06 and
           partitions and in the top region                                         1,566.18 to 1,875.88
TopMetal1  channel straps, one pair a channel, full height  6.0                     VDD at the channel's west quarter, VSS at its
                                                                                    east quarter (754.32 and 769.20 in the first)
Metal5     straps over the four bank SRAMs                  2.0         12.0        VDD from y 1,762.10, VSS 6.0 above each VDD
Metal1     rails on every row, VDD and VSS                  0.44        3.78 row    row edges
=========  ===============================================  ==========  ==========  ===============================================

TopVia2 arrays (0.9 um cuts at 1.96 um) fill every overlap of a TopMetal2
strap with the partition pins below it, with the TopMetal1 straps and with
the ring's sides. The bank straps join the SRAMs' Metal4 pins below and
the TopMetal1 straps above, and the rails join the TopMetal1 straps by via
stacks. The rails' stacks are two cuts wide instead of the strap's width,
because a full-width stack blocks the Metal3 and Metal5 tracks of its gcell
on every rail and left 2 of 20 tracks across each strap below the bank
SRAMs, where their buses turn. Two cuts a layer carry the few milliamperes
of a rail. The TopMetal2 straps east of the keep-out's west edge end at the
ring's step below it.

Each rail is fed at ten taps, five on the south edge and five on the north
edge west of the keep-out. A tap is the pin where one of the rail's own
TopMetal2 straps crosses the ring side of its net. The tap positions are
given below.

======  ==========  =============================================
Rail    Edge        Tap x (um)
======  ==========  =============================================
VDD     south       277.38, 875.94, 1,503.77, 2,079.30, 2,753.46
VDD     north       277.38, 800.34, 1,329.54, 1,928.10, 2,451.06
VSS     south       315.18, 913.74, 1,518.96, 2,117.10, 2,715.66
VSS     north       239.58, 838.14, 1,367.34, 1,890.30, 2,413.26
======  ==========  =============================================

A tap is as wide as its strap and as tall as the ring side: 10 x 8 um, and
9.38 x 8 um for the VDD tap at 1,503.77 on the second channel's strap.

11.3 Drop budget
----------------

The limit is a static drop of 2% per rail at 1.25 times full-load power,
which is 1.6% at full load. Every drop percentage is taken of 1.20 V, the
nominal supply of the power corner (typical, 25 C), at which the power
and the static solves are computed. The limit is shared as 0.8% (9.6 mV)
in the partition, from its pins, and 0.8% (9.6 mV) in the top, from the
ten taps per rail to the partition pins.

The top's grid feeds the top and the four partitions, 158.9 mW of cells
at full load (power runs of the release 1.1 build, commit ``d031a9f``), so
each rail carries 132 mA at 1.20 V. One TopMetal2 strap per rail on each
partition pin column carries about 3.4 mA over 1,880 um, fed at both
ends, and drops I L R / (8 w) with 0.0145 ohm a square. The ring takes
about 2.6 mV between its taps, so 1.7 um would meet the 7.0 mV left for
the straps. The straps are 10 um wide, which also meets the 25% density
of TopMetal2, and drop about 1.1 mV. Each partition copy draws from the
top's grid the full-load power of the partition's own whole run. A static
drop is linear in the cells' currents, so the drop at 1.25 times full
load is the full-load drop times 1.25.

The measured drops of both levels and the drop map of the top are given
in the run record "Power at the three workloads".

12 Timing budgets
=================

Timing is checked at the slow corner with 5% derates on cells and nets,
0.2 ns setup and 0.05 ns hold uncertainty. Port budgets count from the mean
clock arrival of each level. The budgets are given below.

=============================  ==================================================================
Path                           Budget
=============================  ==================================================================
SRAM clock to DOUT register    5.3 ns plus derate and uncertainty leaves about 0.9 ns
generator compares             one cycle (3.1 ns in the trial synthesis)
FIR and apodization products   one stage each, with the select and the sum in stages of their own
partition inputs and outputs   a third of the period (2.222 ns) inside, two thirds outside
partition reset and controls   two thirds of the period inside (buffer tree), a third outside
``smp_*`` in                   2.7 ns outside, then the port buffer and the partition register
``cas_in_*`` to ``cas_out_*``  3.0 ns outside at each end, three cycles inside
``s_axi_*``                    6.0 ns outside, on ``s_axi_aclk``
SRAM input hold                0.85 ns at the slow corner, with a hold margin of 0.1 ns
=============================  ==================================================================

Every partition input but the clock, the reset and the scan controls is
captured by a register at its pin, and every output leaves from a register.
Each side of a partition pin therefore takes a fixed share of the period.
The outside two thirds (4.444 ns) cover the top's register and up to
1.2 mm of wire. The reset and scan controls get the other split, because
their inside part is the buffer tree to every register.

A load enable in front of a pin register counts as part of the register,
because the kit has no enable flop and synthesis builds the hold
multiplexer of gates. The input may be the data of that multiplexer or its
enable (``smp_valid`` enables the sample registers). A clock gate's enable
and a macro's input count as register data pins, and any other logic
between a pin and its register is a fault. ``make check-input-registers``
checks the partition's synthesized netlist for this rule, with
``test_mode`` and ``scan_en`` at 0, so that a scan flop's functional D pin
is its data pin and a scan multiplexer passes its functional input.

The clock trees are built as follows. Each partition's tree starts at its
clock pin, which the top's root gate drives, and reaches the partition's
registers 1.24 to 1.82 ns after the pin at the slow corner. The root gates
are reached 0.65 to 0.84 ns after the ``clk`` port and the partitions'
clock pins 0.86 to 0.97 ns after it. The top's core registers are balanced
to the partitions' leaves, 2.01 to 2.70 ns behind the port (2.64 ns on
average), so the root gates and their enable registers stand about 2 ns
apart and the enable path keeps the rest of the period. The AXI clock's
own tree is much shorter, so a step after the tree puts delay cells at its
root, one at a time, until its registers' mean arrival is within 0.10 ns
of the core registers'. It took five cells, and the AXI registers are
reached 2.54 to 2.55 ns after the ``s_axi_aclk`` port. The skew of up to
0.10 ns between the two clock ports (interface specification, section 1)
is added to the uncertainty of every path between the clocks. These
figures were timed with OpenSTA on the netlists and extracted parasitics
of the final layouts. The integration notes give them at the fast corner
as well.
Scan outputs keep 1.333 ns of the core
period in functional mode, the share that shift mode gives them, because
the partitions' views can't show that ``test_mode`` holds them at 0.

The last stage of the flow is an ECO on the routed database of each level.
It times the layout at both corners with its extracted parasitics and,
only where a violation is left, repairs setup, hold, slew, capacitance,
fanout and antennas, moves nothing but the new and resized cells, routes
the changed nets again and extracts the layout once more. On the final
layouts it found nothing to fix in the partition and buffered one SRAM
input of the top that was over the slew limit.

13 Revision 1.4 (ECO 1)
=======================

Revision 1.4 adds one error bit to the top as ECO 1, on the layout of
release 1.3. The RTL, the benches and the layout's sources stay as release
1.3 has them, and the change's RTL and bench are patches that the build
applies to copies. Sections 1 to 12 describe the design without this bit,
and this section gives what it adds.

13.1 Function
-------------

``ERRORS`` bit 7 is set when a cascade word arrives at a chip whose
``CONTROL`` head bit is 1, in a line or between lines. It takes the
register's bit, not the copy that the sequencer takes with an arm (section
5.1), so it also flags a word that arrives while the register and the line
disagree. Like bits 0 to 6 it is sticky, is cleared by writing 1 and
returns to 0 on a core reset. The head chip still ignores the word itself,
and the sums, the FIFO and ``cas_out_*`` are as in release 1.3. The edge
at which the bit sets, and its timing against ``CONTROL`` writes, clears
and the core's release, are given in the interface specification (sections
3.2 and 3.4).

13.2 Reason
-----------

In release 1.3 a head chip drops every cascade word without a trace. A
head bit set on the wrong chip, or a cascade input wired to the head chip,
then shows only as wrong beam sums, which the host can't tell apart from a
wrong focal law or apodization. Bit 7 shows either fault in one register
read.

13.3 Implementation
-------------------

The change is made in metal alone on the top's final layout of release
1.3, with the top's spare cells (section 10.2). Bit 7 takes one spare flop
and ten spare gates of clusters 2 and 3: six for its set and its clear, and
four that move one input of the read multiplexer's bit 7 from the old
term to that term with bit 7 added when ``ERRORS`` is read. No cell is
added, removed, moved or resized, and only wiring on Metal4 and below
changes. The partition, its layout and its views are unchanged, and so are
the top's ports, pins, placement and clock tree. The flop of bit 7 is
stitched into the top's scan chain 16 in metal, which grows from 694 to
695 flops (section 9). The patch, its cells and nets, and the checks of
the changed layout are given in the run record "ECO 1 in metal".

13.4 Verification
-----------------

The testbench of revision 1.4 is the top's bench with the ECO's patch, run
on the patched RTL. It keeps its own copy of the ``CONTROL`` head bit and
of bit 7, stepped at every ``clk`` edge, and judges bit 7 and bits 31:8 of
every ``ERRORS`` read of the twelve runs by it. In the ``workload``,
``half`` and ``slot`` runs the chip is never the head while words arrive,
so bit 7 must read 0 there. The ``axi`` run has a head line whose
``CONTROL`` register is written 0 during its load, so its words must leave
bit 7 at 0. The runs below add checks of their own.

====================  ==========================================================================
Run                   Checks added
====================  ==========================================================================
``test=errors``       one word between lines at a chip that is not the head and at the head,
                      clears of the other bits that leave bit 7 set, the write-1 clear, one
                      word in the middle of a head line
``test=conflicts``    the clear of bit 7 against a word one edge earlier, at the same edge and
                      one edge later, and a ``CONTROL`` write of 0 and of 1 against a word at
                      the edge where it takes effect and at the next
``test=resets``       a run of words that sets the bit, a core reset in the middle of a run of
                      words that ends at the last edge before the core's release, and a lone
                      word at the first edge after it
====================  ==========================================================================

``make eco1-bench-selftest`` runs the ``errors``, ``resets`` and
``conflicts`` runs of the patched bench on the patched RTL, where they must
pass, and on the locked RTL, where each must fail first at bit 7. At
commit ``227897e`` the bench check of the ECO's sign-off configuration
passed all twelve runs on the patched RTL, and its coverage check read
99.614% of lines (1,292 of 1,297) and 98.058% of branches (505 of 515),
the figures of release 1.3's top. That commit's self-test passed. The
changed layout's sign-off and own checks are given in the run record "ECO
1 in metal" and in that of release 1.4.

14 Outline B
============

Outline B is a derivative of release 1.4 on a smaller die, with the
partitions in two rows of two beside an east column that holds the top's
logic and the four banks. Its function is that of release 1.4, the locked
RTL with the patch of ECO 1 (section 13), and no RTL change is part of
it. Sections 10 and 11 stay as they are for outline A, and this section
gives outline B. The arrangement is the bank column of the run record
"Arrangements of the outline at 62% utilization" (section 21.7), sized
again for the partition's area bound. Its layout settings are those of
``flow/rxbf_partition_b`` and ``flow/rxbf_top_b``, and its layouts and
their figures are given in the run record "Outline B".

14.1 Outline
------------

The partition holds two of its three SRAMs in a stack on the west edge and
the third on the east edge, each turned upright with its pins facing the
centre (section 10.2). An SRAM with its 5 um halo takes 112 rows, so the
stack takes 224 rows (846.72 um). The partition keeps six rows above the
stack, under its band (section 14.3), and its margin of one row north and
south, which gives 232 rows (876.96 um). The width is the most that the
area bound of 1.10 mm2 leaves on the site grid, 2,613 sites. The
partition is therefore 1,254.24 x 876.96 um (1.0999 mm2).

A partition of W x H um gives a die of (2 W + 427.68) x (2 H + 98.28) um.
Across, the top adds two ring margins of 26.88 um, the channel of
22.56 um between the pairs and the east column of 351.36 um. Up, it adds
the south ring margin of 26.46 um, the sample strip of 12.60 um, the
channel of 28.98 um between the rows and a north margin of 30.24 um. The
sizes are given below.

=====================  ==========================  =================================================
Item                   Size (um)                   Note
=====================  ==========================  =================================================
die                    2,936.16 x 1,852.20         5.438 mm2, 1.585:1
core                   2,882.40 x 1,795.50         475 rows, from (26.88, 26.46)
partition              1,254.24 x 876.96           placed four times, the north row mirrored (MX)
channel between pairs  22.56                       plain, no rows
channel between rows   28.98                       plain, no rows
sample strip           12.60                       south of the partitions, rows
east column            351.36                      rows, banks and keep-out
gap beside keep-out    78.24                       x 2,557.92 to 2,636.16, rows
keep-out               300 x 300                   x >= 2,636.16, y >= 1,552.20
north margin           30.24                       ring, and the north row's sample pins
=====================  ==========================  =================================================

The column's width is that of section 21.3.1, two bank stacks with their
halos and a pin channel between them. The east stack stands flush with
the core's east edge, so its outer halo lies in the ring margin and the
pin channel measures 82.50 um between the halos. The channel between the
pairs makes the partition's width plus the channel 1,276.80 um, a
multiple of 9.12 um, so that the east pair stands on the same phase of
the top's TopMetal1 grid as the west pair. The channel between the rows
makes the core a whole number of rows. The north margin is 3.78 um wider
than the ring needs (section 11.2), so that the north row's sample wires
drop from TopMetal1 to their Metal4 pins between the ring and the
partitions. Outline B is held to the project's own die-area goal of
5.50 mm2, which is tighter than the 5.76 mm2 of section 10.1. The die is
inside it, and at 1.585:1 inside the ratio of 1.584:1 to 1.616:1. One more
row of height would take the ratio below its bound, and the 5.50 mm2 goal
allows at most 33.28 um more width.

14.2 Utilization
----------------

The floorplan check counts the top's free rows as the core less the
partitions, the plain channels, the banks with their halos and the
keep-out. The top misses the target of 62%, at about 45% (run record
"Outline B"), because the banks need upright stacks with a pin channel
between them, so the column can't be narrower than 351.36 um, and its
rows alone hold about 358,000 um2. At 62% the top's cells need about
260,000 um2 of rows. The arrangement of section 21.3.1 that reaches it, a
column of 305.28 um with a pin channel of 27.72 um, did not route in
trial T1 of that record. The partition meets the target.

14.3 Partition
--------------

The partition's pins are placed as below. Its signals stop at Metal5, and
TopMetal1 is open over it between its supply straps, so that the top's
sample, clock and scan wires cross it there. A Metal5 band of 60.0 um
along the control edge is open to the top as well, over the SRAM stacks'
north ends too, since the SRAMs leave Metal5 free. The top routes the
partitions' buses along the channel between the rows and in the bands of
the two partitions beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pins
     - Edge
     - Place
   * - ``smp_data``, ``smp_valid``
     - south (sample edge)
     - Metal4, channel order, from the west SRAM column to 10 um short of
       the middle
   * - ``clk``
     - north (control edge)
     - the middle
   * - every other pin
     - north (control edge)
     - Metal4, east half

The partition's outputs drive up to 2.6 mm of channel wire with no row for
a repeater, so its output buffers are sized for 0.52 pF at placement (a
wire of 0.2 fF/um). The grid of section 11.1 is kept, and so are the SRAM
stacks' halos of 5 um and 10 um on the pin edge.

14.4 Top
--------

Partition 0 stands at the south-west site, 1 north-west, 2 south-east and
3 north-east, each flush with the core's west edge or the channel. The
north row is mirrored about the x axis (MX), so that every control edge
faces the channel between the rows and the north copies' sample edges lie
along the die's north side. The banks stand upright at the column's foot
in two stacks of two, the west stack with its pins facing east and the
east stack flush with the core's east edge, pins facing west, with a
halo of 10 um. The top's ports are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Ports
     - Edge
     - Place and route
   * - ``smp_data`` of the south row
     - south
     - under the partition pins that they feed
   * - ``smp_data`` of the north row
     - south
     - between those of the south row, in channel order; the wires jog
       west in the strip and run north on TopMetal1 over the south copy,
       the channel and the north copy to the pins in the north margin
   * - ``smp_valid``, ``clk``
     - south
     - below the channel between the pairs
   * - ``scan_in`` and ``scan_out`` 0 to 15
     - south
     - on Metal2 below the partition pins, the north copy's two tracks
       east of the south copy's
   * - ``cas_in_*``
     - west
     - at the sample strip
   * - ``cas_out_*``
     - east
     - the 300 um below the keep-out, beside the column's logic
   * - ``s_axi_aclk``, ``s_axi_aresetn``
     - north
     - the gap's west side, each alone on Metal4 with a free place on
       either side
   * - ``rst_n``, ``test_mode``, ``scan_en``, the top's scan ports,
       AXI4-Lite
     - north
     - over the gap beside the keep-out, two to a place on Metal4 and
       Metal2

The channels hold no rows, so each partition's root gate stands in the
sample strip below the partition's clock pin, and its output runs north
on TopMetal1 to the pin in the channel between the rows. The clock enters
between the root gates, and its tree reaches the column's registers by
its longest branch, which are balanced to the partitions' leaves. The AXI
clock is balanced to the core clock's registers by the step of section
12. The strip holds the port buffers of the south edge, each placed at
its port, the root gates and the repair's buffers. The rest of the top's
logic stands in the column.

Three kinds of wire are kept from repair, because a repeater for them
would be legalized into the strip or the column, away from the wire:

* each north-row sample wire, driven by one ``sg13g2_buf_8`` at its port;
* each partition output net, driven by the partition's output buffer;
* each net from a top driver to partition pins alone, driven by one
  ``sg13g2_buf_16`` beside the driver.

14.5 Grid and taps
------------------

The grid is that of section 11.2 with the columns of outline B. TopMetal2
straps of 10 um cover every column of partition supply pins from the
south ring to the north ring, and the mirrored north row shares its
columns with the south row. TopMetal1 straps in the same columns feed the
sample strip's rails. The plain channels hold no rows and get no straps.
In the east column, a pair of straps stands over each bank stack's
``VDD!`` and ``VDDARRAY!`` bands and one at the column's west edge, and
further pairs fill the column at a pitch of at most 80 um, which keeps
them out of the gap beside the keep-out. The straps east of the
keep-out's west edge end at the ring's step below it. Each rail is fed at
five taps on the south edge and five on the north edge west of the
keep-out, chosen as in section 11.2 from the straps of outline B. The
drop budget of section 11.3 stands.

14.6 Spares
-----------

Both levels place their spares by the rule of the integration notes,
section 12.3, with squares of 180 um: a cluster in every square that holds
logic cells on rows after the first global placement, at the row nearest
the square's cell closest to its middle. The top's clusters in the squares
that hold cells of ``u_axi_slave`` carry their flop on ``s_axi_aclk``,
and the others on ``clk``. The check's bound is 180 um from every logic
cell of either level to its nearest cluster.

14.7 Risks
----------

* The top's logic, its banks and the ends of every partition bus meet in
  the column. Synthesis gives each partition its own drivers of the
  shared buses, so about 274 nets enter the column at the channel's east
  end, where the channel and the two bands hold about 300 tracks.
* The north row's sample wires run 1.9 to 2.6 mm on TopMetal1 with one
  buffer. Their share of the period is that of section 12 (1.544 ns for
  the port buffer and the wire).
* The buses in the channels run up to 2.6 mm with no repeater.

The plan's review is section 5 of the design review.

15 Revision 1.6 (ECO 2)
=======================

Revision 1.6 mends four faults of the top as ECO 2, on the layout of
revision 1.4. Its RTL and bench changes are patches in ``eco/eco2/`` that
the build applies after those of ECO 1. Sections 1 to 12 state the mended
behaviour, and this section lists the changes.

15.1 Function
-------------

The table below gives each change and the section that states the rule.

====================================  ==========================================================  ========
Change                                Behaviour from revision 1.6 on                              Section
====================================  ==========================================================  ========
head bit after a flush                the cascade counts a head bit copied with an arm only from  5.1, 6
                                      the cycle after the flush, so no FIFO word leaves when a
                                      head line's load begins
datapath gate                         the gate opens for a word that the input register takes,    6
                                      so an input in the window's last cycle leaves after three
                                      cycles
late-arm bit                          a missed pulse in the slots of a line is a slot error       5.2
                                      alone
bank macro inputs                     the registers that drive them take the core state register  3.2
                                      as their reset and clear just after a ``clk`` edge
====================================  ==========================================================  ========

The registers of the last row are the bank requests (``host_*`` of
``rxbf_registers``), the bank select and the read requests of the
sequencer, and the sequencer of the top's BIST controller, 110 flops in
all. The partition's BIST controller keeps its reset, because the line
buffers keep nothing over a reset. Revision 1.7 replaces this reset by
the bank reset (section 16).

15.2 Implementation
-------------------

The change is made in metal alone on the top's layout of revision 1.4,
with 17 of the top's spare gates (section 10.2). The reset of the 110
flops is a new tree from a spare multiplexer beside the core state
register, with seven non-inverting spare leaves, an inverter and two
inverting leaves. Buffers of the old reset tree whose loads are mostly
such flops join the new tree whole, and the few other loads of such a
buffer move to the net that fed it. The head bit takes a multiplexer
beside the cascade, the datapath enable a NOR and an inverter, and the
late-arm bit a NAND, a NOR and a multiplexer. No cell is added, removed,
moved or resized, no flop is added, and the scan chains are those of
revision 1.4. Wiring changes on Metal1 to Metal5 and their vias, and the
top metals are unchanged. The table of spares and pin moves, its rules and
the checks of the changed layout are given in the run record "ECO 2 in
metal".

15.3 Verification
-----------------

The testbench of revision 1.6 is that of revision 1.4 with the patch
``eco/eco2/tb.patch``, run on the patched RTL. It adds the checks below to
three runs, each on a record of the run that is run once more.

====================  ==========================================================================
Run                   Check added
====================  ==========================================================================
``test=conflicts``    a head line armed after a line that leaves local sums in the FIFO, with
                      no line running and with the arm pending during a line, must send no
                      word from the line's end through the next load, and its own line then
                      runs as specified
``test=errors``       a word at t0 + 6 (D + L) + 26 with the FIFO empty leaves three cycles
                      later, unchanged, and ``ERRORS`` then reads 0x04
``test=slot``         a missed pulse inside a line's slots with an arm pending leaves
                      ``ERRORS`` at 0x20
====================  ==========================================================================

``make eco2-bench-selftest`` runs the three runs on the patched RTL, where
they must pass, and on that of revision 1.4, where each must fail first
with its own message. The changed layout's sign-off and own checks are
given in the run record "ECO 2 in metal".


16 Revision 1.7 (ECO 3)
=======================

Revision 1.7 mends the reset of the bank macros' inputs as ECO 3, on the
layout of revision 1.6. Its RTL change and its change of the functional
constraints are patches in ``eco/eco3/`` that the build applies after
those of ECO 1 and ECO 2. Section 3.2 states the mended behaviour, and
this section lists the change.

16.1 Function
-------------

In revision 1.6 the 110 registers that drive the bank macros' pins took
the core state register as their asynchronous reset. That register is a
single flop on the asynchronous core reset, whose output could reach
those clears while still settling, and the registers that feed the 110
were still cleared by the core reset at the assertion, in no timed order
with the core state register's sample. Revision 1.7 clears every register
of the bank side from the bank reset instead.

====================================  ==========================================================  ========
Change                                Behaviour from revision 1.7 on                              Section
====================================  ==========================================================  ========
bank reset                            a second two-flop synchronizer of the assertion samples     3.2
                                      the synchronized core reset and clears the register block
                                      but its error bits, the sequencer, the bank module and the
                                      top's BIST just after the second ``clk`` edge of a core
                                      reset, and releases them one edge after the core
core state register                   samples the core reset and feeds only its delayed copy and  3.2, 3.3
                                      the AXI side
====================================  ==========================================================  ========

The bank side (608 flops) runs on for the first two edges of a core
reset. A bank access that stands at a macro in the cycle of the assertion
is made or not, and a host write that the core had copied can still be
made at its own word in the cycle after it. The bank reset rises one edge
after the core release. No command, arm or line can reach the bank side
in that cycle, and the error bits, which a cascade word can set in the
first cycle after the core release (section 13), keep the core reset.

16.2 Implementation
-------------------

The change is made in metal alone on the top's layout of revision 1.6,
with 18 of the top's spare gates and 2 of its spare flops (section 10.2).
The two stages stand on spare flops beside the root of the tree of
revision 1.6, which moves onto the second. A buffer there takes the bank
reset to a spare multiplexer beside the core reset's multiplexer, a second
root for the buffers of the old reset tree that join the bank reset. The
registers of the BIST data generator and the nearest nodes of the tree of
revision 1.6 hang on two bypasses built from NOR and NAND gates beside the
second stage, because through the tree their clears reached the BIST data
pins late. The two flops join scan chains of their clock. No
cell is added, removed, moved or resized. Wiring changes on Metal1 to
Metal5 and their vias, and the top metals are unchanged. The table of
spares and pin moves, its rules and the checks of the changed layout are
given in the run record "ECO 3 in metal".

The functional constraints of revision 1.7 hold the link from the first
stage to the second to half a period (3.333 ns), which leaves the
other half for a first stage that an assertion drove metastable to
settle. The bank reset's tree and the clear arcs of the registers that it
clears are paths of one ``clk`` cycle with no exception. The sign-off
times their recovery and removal, and the project's clear timing check
times each path through a clear arc to a bank macro input against the
macro's setup and hold.

16.3 Verification
-----------------

Revision 1.7 adds no bench run. Its RTL passes every run of the bench of
revision 1.6. Two checks of the final netlist hold the mend.

``make check-bank-inputs`` traces every input of the four bank macros but
the clocks, through the logic of the functional mode, to its registers
and on through their data inputs and clock-gate enables within the
``clk`` domain. Every register so found must have its asynchronous pins
inactive or driven only by registers that change just after a ``clk``
edge. A first stage, which samples ``rst_n`` or the reset synchronizer,
may drive only second stages. The trace stops at the AXI domain, whose
crossings are checked apart, and at two listed outputs: the partitions'
BIST done flags and the banks' read data.

``make check-clear-timing`` enables the timer's clear and preset arcs and
times, at each corner in a session of its own, every path from a ``clk``
edge through a clear arc to a bank macro input, against the macro's setup
at the next edge and its hold at that edge. It fails on any negative
slack.

Both checks fail on the final netlist of revision 1.6 and pass on that of
revision 1.7, and each self-test runs revision 1.6 as its failing case.

17 Revision 1.8 (TopMetal2 spacing)
===================================

Revision 1.8 holds the top's TopMetal2 to the kit's rule TM2.bR: two
TopMetal2 lines that run side by side for more than 50 um, one of them
wider than 5.0 um, stand at least 5.0 um apart. In each pair of such lines
of the top's grid (section 11.2) the VDD line is narrowed on the side that
faces its neighbour, so that the pair stands 5.5 um apart.

==========================================  ==========  ==========  ========
Pair                                        VDD (um)    VSS (um)    Gap (um)
==========================================  ==========  ==========  ========
ring, west side                             5.5         8.0         5.5
ring, east side                             5.5         8.0         5.5
ring, step beside the keep-out              5.5         8.0         5.5
straps over each channel pair               9.38        10.0        5.5
==========================================  ==========  ==========  ========

17.1 Implementation
-------------------

The change is made in TopMetal2 and TopVia2 alone, on the top's final
layout as the flow's repair stage leaves it, by a stage of its own. The
ring's VDD sides keep their outer edge, 4.0 um in from the die edge or the
keep-out, and the channel straps their west edge. The VDD tap on the
second channel's strap at the south edge is as narrow as its strap,
9.38 x 8 um centred at x 1,503.77 um. The TopVia2 arrays at the ends of
the narrowed lines hold as many columns as the narrower line encloses,
two on the ring's sides and four on the channel straps, at the rows of
the other arrays. The arrays along the channel straps' overlap with their
TopMetal1 straps are those of the other straps.

No cell, port, signal net or other layer differs from the layout before
the stage. ECO 1 is made on the mended layout, and ECO 2 and ECO 3 on the
layouts after it, so every layout of the top carries the mend.

17.2 Verification
-----------------

The sign-off's DRC runs the kit's deck, which reports this rule where a
wide line faces a narrow one but not where two wide lines face each
other. ``make check-topmetal2`` measures the rule on the GDS of the top
and of each ECO, with the rule's values from the kit's table, and fails on
any place; its self-test fails on the top's layout before the stage. The
frozen check of the top's sign-off configuration holds the cells, ports,
clock tree and every layer below TopVia2 of the mended layout to the
layout before the stage, but for the TopMetal1 pads of VDD's redrawn
arrays, which lie inside the ring's TopMetal1 sides.
