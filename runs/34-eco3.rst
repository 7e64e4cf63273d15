.. ======================================================================
.. 34-eco3.rst
.. ECO 3 made in metal on the top's spare cells
.. ======================================================================

=====================
34 ECO 3 in metal
=====================

ECO 3 mends the reset of the bank macros' inputs of release 1.6 in metal
alone, on the layout of ECO 2. The RTL change and the change of the
functional constraints are patches in ``eco/eco3/`` that make applies
after those of ECO 1 and ECO 2, the start is ECO 2's routed layout, which
the locked sources and the earlier patches rebuild, and ``make eco3``
writes the table of spares and pin moves and routes it on Metal5 and
below. The figures below are from the work build of commit ``540c9c5`` at
four threads, whose start DEF has release 1.6's SHA-256 (``d966ed37``).

34.1 Faults
===========

Release 1.6 cleared the 110 registers that drive the bank macros' pins
from the core state register, so that they cleared just after a ``clk``
edge. Three faults of that mend were found by review (design review,
section 6):

* The core state register is one flop on the asynchronous core reset. A
  metastable output of it reaches the asynchronous clears of the 110
  flops, some of which can take a runt and others not (F22).
* The registers that feed the 110 flops (the bank busy flags, the
  sequencer's state, the read engine) were still cleared by the core
  reset at the assertion, in no timed order with the core state
  register's sample, so the 110 flops could take a mix of old and new
  values at one edge (F23).
* The clear from the core state register on through the 110 flops to the
  macro pins was timed by no check, because the sign-off's timer keeps
  clear arcs off (F24).

A zero-delay simulation shows none of these, so two checks of the final
netlist were written, and both fail on release 1.6's layout:

.. code-block:: text

   make check-bank-inputs-selftest (release 1.6)
   fault first stage u_registers.core_state$_DFF_P_, which samples core_release$_DFF_PP0_,
     drives 110 pins in the cone (110 asynchronous, 0 data), such as u_mbist.active$_DFFE_PP0P_/RESET_B
   fault u_sequencer.state[0]$_DFF_PP0_: RESET_B from core_release$_DFF_PP0_, which rst_n clears at any phase
   FAIL bank inputs: 476 of 608 bits on 48 of 56 pins of 4 RM_IHPSG13_1P_256x32_c2_bm_bist macros fail, 281 faults

   make check-clear-timing-selftest (release 1.6)
   FAIL clear timing: 32 negative slacks, worst slow setup -0.5766 ns at
     u_memory_banks.memory[3].u_sram.memory/A_BIST_DIN[28]; 32 faults in all

The bank input check found 110 faults of the first kind (F22) and 170 of
the second (F23) on release 1.6. The clear timing check reads the
layout's extraction with the sign-off corners' capacitance factors (1.12
slow, 0.88 fast). Without them, release 1.6 misses by 0.333 ns at
``A_BIST_DIN[30]``, the figure of the hand timing of release 1.6. All 32
late pins are BIST data pins of banks 2 and 3, reached through the clears
of the BIST controller's ``element`` registers.

34.2 Mend in the RTL
====================

A second two-flop synchronizer of the assertion alone samples the
synchronized core reset, which ``rst_n`` clears at once, and the bank
reset is ``test_mode ? rst_n : bank_reset_held``. Every register of the
register block but its error bits, of the sequencer, of the bank module
and of the top's BIST clears on it, 608 flops: the 110 that drive the
macros and all of their fan-in in the core domain. The core state register
keeps sampling the core reset, and feeds only its delayed copy and the AXI
side. The bank side therefore runs on for two edges of a core reset, and
clears just after the second from a register whose input had a whole
cycle to settle. It leaves reset one edge after the core, before any
command, arm or line can reach it. A host write that the core had copied
can still be made at its own word in the cycle after the assertion
(specification, section 3.2).

The first version sampled the first stage of the core reset's
synchronizer, so that the bank side left reset with the core. The
sign-off's crossings check failed it: that stage must feed its second
stage alone, because a first stage left metastable by the release could
reach two flops that settle apart.

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset_sync.stage1: stage 1 of 2
     (u_core_reset_sync.stage1) must feed one flip-flop of its own clock and nothing
     else, and feeds spare_02_sdfrbpq_1_1, u_core_reset_sync.stage2

With the bank reset on the synchronized core reset, ``test=resets`` then
failed on ``ERRORS`` bit 7, which a cascade word in the first cycle after
the core's release must set (``BENCH FAIL ERRORS bit 7 read 0, expected
1``): the register block was still in reset in that cycle. The error bits
reach no bank macro, so they keep the core reset. Every run of the bench
of ECO 2 passes on the patched RTL: ``workload``, ``idle``, ``half``,
``zones``, ``steered``, ``lags``, ``errors``, ``slot``, ``axi``, ``bist``,
``resets`` and ``conflicts``.

Two other mends were weighed and left. A copy of the core state register
on the falling edge, as the design review proposed for F22, leaves only
half a cycle for the clear to reach the macros, and mends neither F23 nor
the core reset's other registers in the fan-in. A bound between the two
reset paths, as proposed for F23, rests on the order of two untimed
delays, which a later layout could change.

34.3 The change in metal
========================

``scripts/eco3_table.py`` writes the change as a table of spare gates and
pin moves by rules on the layout's own registers and nets and on the
patched netlist, and ``flow/common/spare_eco.tcl`` carries it out. Its
targets are the flops of the patched netlist whose reset comes from a
multiplexer on ``bank_reset_held``. The rules are these:

* the second stage stands beside the root of ECO 2's tree, whose
  multiplexer now takes it in place of the core state register, so the
  104 targets that ECO 2 already clears stay where they are, and the first
  stage, which samples the net that clears ``core_release``, stands next
  to it;
* a spare buffer there takes the bank reset to a spare multiplexer beside
  the core reset's multiplexer at the top of the old tree, a second root,
  the core reset's multiplexer over again with the bank reset in place of
  the core release;
* the BIST data generator's registers (``checkerboard``, ``element``,
  ``operation`` and ``step[0]``), which reach the BIST data pins, hang on
  two bypasses beside the west second stage, one of NOR gates and one of
  NAND gates, each for a group of the nearest registers, and the nodes of
  ECO 2's tree in the spare cluster nearest them move from its root onto
  the NOR bypass;
* buffers of the old tree whose loads are mostly targets join the bank
  reset whole, chosen at every buffer by the fewest pin moves, and their
  other loads move up to the net above the highest buffer that joins;
  the unit over the deepest subtree hangs straight on the east root, and
  the rest on seven leaves, each on the root nearer to its units;
* the two flops' reset pins take a constant 1 from spares that the other
  rules leave.

The runs that led to the table are listed below. Each was judged by the
route check, the clear timing check and the sign-off's slack check.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Try
     - Result
   * - one second stage beside ECO 2's root, the BIST registers on one
       NAND bypass, leaves on the nearest nets of ECO 2's tree with room
     - clear timing fails at ``A_BIST_DIN`` of bank 3 by 0.102 ns: the
       bypass drives 122 fF over 300 um with a slew of 1.13 ns, and the
       clear arcs of ``element[0..2]`` are late
   * - two bypasses, NOR and NAND
     - the BIST data pins pass by 0.588 ns; ``A_MEN`` of bank 3 fails by
       0.165 ns, because three far leaves hung on the net of
       ``apod_read``'s buffer
   * - every leaf on the emptiest net next to ECO 2's root
     - ``A_ADDR[5]`` of bank 2 fails by 0.026 ns through ``bank_select``,
       behind the root multiplexer's eight nodes (189 fF)
   * - the nodes of cluster 01 moved onto the NOR bypass
     - clear timing passes (+0.280 ns); the sign-off's recovery check
       fails by 1.19 ns at 162 endpoints: the joined old buffers lie at
       the east end of the old tree, and the bank reset reached them from
       the west second stage through 1 mm of leaves
   * - a second copy of the second stage beside the core reset's
       multiplexer, with its own root there
     - recovery fails by 0.059 ns at 11 endpoints (``line_count``), below
       a leaf that drove eight units
   * - the deepest units straight on the east root
     - DRT-0073, no access point to ``spare_07_xor2_1_1/X``; left out in
       ``eco/rxbf_top_eco3.avoid``. Then the table passes the slack
       check, and its whole run fails the crossings check (section 34.2)
   * - the first stage on the synchronized core reset, the error bits on
       the core reset
     - the east root drives 372 fF against the limit of 300: one group of
       units lies in the west, and its leaf hung on the east root
   * - each leaf on the nearer root
     - routes clean; clear timing, crossings, electrical and slack pass,
       and so do the sign-off's own equiv and rtl checks, which take the
       second copy of the second stage as a cloned register. The
       project's equivalence check ends undecided after its budget of
       1,800 s: it pairs the RTL's one register with one copy and leaves
       the 358 points behind the other uncompared
   * - one second stage beside ECO 2's root, and a buffer to the east
       root
     - routes clean; clear timing, crossings, electrical and slack pass
       (east recovery +0.196 ns), and the equivalence check proves the
       layout equal in about 3 minutes. The flat timing fails on one
       driver without parasitics: ``rebuffer2484``, whose one load had
       moved up, was left with no load
   * - final table: at a tie of pin moves a buffer moves up whole, and the
       writer fails on a buffer that it would leave without a load
     - routes clean with 80 nets rerouted, and 93 whose wiring differs
       with the ties whose wire went with their spare; clear timing +0.202
       ns setup and +0.589 ns hold; the whole run, below

34.4 Results
============

The sign-off configuration ``signoff/rxbf_top_eco3.toml`` includes the
top's locked limits and the settings that the base uses, names the patched
design file and the patched functional constraints, and holds the layout
to ECO 2's by ``[frozen]``, whose ``layers`` lists TopVia1, TopMetal1,
TopVia2 and TopMetal2. The top's modes moved out of the shared settings
into ``signoff/rxbf_top.modes.toml``, which the other configurations of
the top include, so that ECO 3 can name its own. The partition's whole run
came first in the work build, so that ECO 3's could judge DRC and LVS.

Lines of the two whole runs of the work build:

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  crossings    5 of 5 items passed, 87 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  frozen       11 of 11 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  lvs          11 of 11 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 1416 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1627 s
   SIGNOFF PASS rxbf_top_eco3: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ECO 2 (release 1.6)
     - ECO 3 (work build)
   * - verdict
     - whole run SIGNOFF PASS, 31 checks
     - whole run SIGNOFF PASS, 31 checks
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 73
     - 93
   * - setup slack, func, slow / typical / fast
     - +0.331 / +2.032 / +2.535 ns
     - +0.184 / +2.018 / +2.528 ns
   * - hold slack, func, slow / typical / fast
     - +0.230 / +0.141 / +0.073 ns
     - +0.263 / +0.159 / +0.074 ns
   * - setup slack, shift, slow
     - +34.605 ns
     - +34.585 ns
   * - flat timing, func, slow setup / fast hold
     - +0.528 / +0.067 ns (flow parasitics)
     - +0.185 / +0.059 ns (sign-off parasitics)
   * - clear timing, slow setup / fast hold
     - -0.577 ns at 32 BIST data pins / +0.692 ns
     - +0.202 / +0.589 ns, 472 pins reached
   * - bank input check
     - 476 of 608 bits fail, 281 faults
     - 608 bits pass, from 334 registers and 6 clock gates
   * - lines / branches covered
     - 99.6% / 97.9%
     - 99.6% / 97.9%
   * - mutants, own bench alone / with the extra bench
     - 26 / 27 of 30
     - 26 / 27 of 30
   * - equivalence with the patched RTL
     - equal
     - equal (sign-off equiv and rtl, ``make eco3-equivalence``)

The worst setup path is now a recovery path: from the bank reset's second
stage through its link buffer, the east root and a leaf to
``u_sequencer.ctl_zone_beams[2]``. The mean arrival of ``clk`` at the
top's registers is 3.625 ns and that of ``s_axi_aclk`` 3.470 ns at the
slow corner, 0.155 ns apart, against 0.135 ns in ECO 2. The clear timing
of release 1.6 in the table reads its extraction with the sign-off
corners' capacitance factors.

Only the touched nets changed their wiring, by ``scripts/eco_masks.py``
on ECO 2's and ECO 3's DEF files:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mask
     - Changed statements
     - Nets
   * - Metal1 / Via1
     - 317 / 254
     - 93 / 93
   * - Metal2 / Via2
     - 1,325 / 543
     - 93 / 79
   * - Metal3 / Via3
     - 789 / 172
     - 79 / 40
   * - Metal4 / Via4
     - 414 / 186
     - 40 / 26
   * - Metal5
     - 249
     - 26

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as the frozen
check also finds. The ECO stage (synthesis of the patched RTL, table,
routing, the flow's final report and GDS merge) takes about four minutes
at four threads.


34.5 Not done
=============

* No simulation with cell delays asserts ``rst_n`` inside a bank access.
  The two netlist checks hold the structure and the timing of the clears,
  and the sign-off times the bank reset's recovery and removal.
* The bank side runs on for two edges after an assertion, so a host write
  that the core had copied can be made in the cycle after it. The bench
  run ``test=resets`` asserts ``rst_n`` in each cycle of a bank write and
  takes a write answered with SLVERR as made or lost whole, so it holds
  that case in zero-delay simulation only.
