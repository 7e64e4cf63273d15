.. ======================================================================
.. 32-eco2.rst
.. ECO 2 made in metal on the top's spare cells
.. ======================================================================

=====================
32 ECO 2 in metal
=====================

ECO 2 mends four faults of the top of release 1.5 in metal alone, on the
layout of ECO 1. The RTL and bench changes are patches in ``eco/eco2/``
that make applies after ECO 1's, the start is ECO 1's routed layout, which
the locked sources and ECO 1's patches rebuild, and ``make eco2`` writes
the table of spares and pin moves and routes it on Metal5 and below. The
figures below are from the work build of commit ``2f780ae`` at four threads,
whose start DEF has release 1.5's SHA-256 (``d36ae446``). Release 1.6
repeats them from a clean build (run record "Release 1.6").

32.1 Faults
===========

Each fault was seen at the top's ports with the bench checks of
``eco/eco2/tb.patch``, which fail on the RTL of release 1.5 with these
first lines (``make eco2-bench-selftest``):

.. code-block:: text

   conflicts  BENCH FAIL head arm over a filled FIFO: cas_out word beam 1 sum -8104
              outside any line (cycle 12843, ...)
   errors     BENCH FAIL cascade word in the last cycle of the window: cas_out valid 0
              beam 0 sum 0, expected beam 2 sum 12345 (cycle 16009, ...)
   slot       BENCH FAIL missed pulse inside the slots with an arm pending: ERRORS 0x21,
              expected 0x20 (cycle 7903, ...)

The causes are these:

* The sequencer loads its copy of the head bit at the edge that raises
  the flush, and the cascade empties its FIFO one edge later. In the cycle
  between, a head chip's output register sends the FIFO head.
* The enable register of the cascade's datapath gate counted words
  already in the input, middle and output registers, but not a word that
  the input register takes at the same edge. A word in the window's last
  cycle, after the running line has fallen and with the FIFO empty, then
  finds the gate closed at the edge that should move it on, and leaves a
  cycle late.
* The late-arm bit was set by any line start while an arm was pending
  and no line was loaded, which includes state RUN. A missed pulse inside
  a line's slots makes six quiet cycles, and the next pulse counted as a
  start.
* The registers that drive the bank macros' pins (the bank requests, the
  bank select, the sequencer's read requests and the top's BIST
  sequencer) had the core reset as their asynchronous reset, with no
  register between them and the macros. An assertion of ``rst_n`` shortly
  before a ``clk`` edge clears them inside the macro's setup window, which
  is no defined access. A zero-delay simulation can't show this, so
  ``make check-bank-inputs`` traces every macro input to its registers and
  their resets in the netlist. It fails on release 1.5's layout on 476 of
  608 bits (48 of 56 pins), each from port ``rst_n`` through the reset
  synchronizer and ``core_release``.

32.2 Mends in the RTL
=====================

The cascade takes the head bit as ``head && !flush``, so the bit counts
from the cycle after the flush. The datapath enable adds
``taken && !flush_pending``, the input register's next word. The late-arm
condition leaves out state RUN, which spans samples 0 to D + L of the
line. A start in the drain is still seen.

The bank macros' inputs are driven by 110 flops. They now take
``request_rst_n = test_mode ? rst_n : core_state`` as their asynchronous
reset. The core state register has no reset of its own and falls at the
first ``clk`` edge of a core reset, so these flops clear just after that
edge. The sign-off timing checks the recovery and removal of the 110 flops
against that register, but not the clear on through their outputs to the
macros, because the timer keeps clear arcs off (design review, section 6,
F24, and section 32.5). In shift mode they take the reset port, as the
release registers do. The bank
select and the read requests move out of the sequencer's other blocks
into blocks of their own. Two other mends were weighed and left: a
register stage in front of the macros would add a cycle to every bank
access, and flops without reset would need a synchronous clear in every
request's logic, which the spares could not carry.

32.3 The change in metal
========================

``scripts/eco2_table.py`` writes the change as a table of spare gates and
pin moves by rules on the layout's own registers and nets, and
``flow/common/spare_eco.tcl``, the layout script of ECO 1, carries it out.
The rules are these:

* head bit: every load of the head register's output, through its buffers
  and inverters, outside the register's own next-state cone and the scan
  path, moves to a spare multiplexer that selects 0 when the flush is 1;
* datapath enable: the enable register's D pin moves to the OR of its old
  net and the input register's D net;
* late-arm bit: its D pin moves to a multiplexer that selects 0 when the
  state is RUN, decoded from the three state flops;
* request reset: a spare multiplexer beside the core state register gives
  ``request_rst_n``, and a tree of spares takes it to the 110 flops.

A buffer of the old reset tree whose loads are mostly these flops joins
the new tree whole, and its one or two other loads move to the net that
fed it, which carries the same reset. Ten buffers joined so, which took
the tree from 99 loads to 65 with 10 other loads moved, and nine leaves
then reach every flop: seven non-inverting spares from the root, and an
inverter with two inverting leaves. A spare input that must be low stays
on the spare's own tie, which the layout script now allows where the table
names ``tie``.

The runs that led to the table are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Try
     - Result
   * - Metal5 and above held, as in ECO 1
     - the table writer stops: 76 reset pins hang on nets of the old
       tree with wire on Metal5, whose old wire would stay at a moved pin.
       ECO 2 holds TopVia1 and above only
   * - request reset on 99 units, leaves of spares only
     - the root would drive nine; 19 spares and far leaves in clusters 04
       and 05. Buffers of the old tree joined whole bring the units to 65
   * - first layout
     - DRT-0073, no access point to ``spare_02_buf_1_1/X`` between its
       neighbours' held wires; left out in ``eco/rxbf_top_eco2.avoid``
   * - first whole run
     - equiv fails, 88 cascade registers differ. The moved load was the
       scan path's hold buffer, and the cascade hangs behind the head
       register's inverter. Loads are now followed through buffers and
       inverters, scan inputs left out
   * - second layout
     - DRT-0073 on ``spare_05_inv_1_2/Y``, also left out
   * - second whole run
     - equiv fails on the same 88 registers. The head bit resets to 1 on a
       flop that can only be cleared, so the flop holds its complement and
       the inverter's output is the bit itself. The writer reads a
       register's polarity from its flop's type
   * - final table
     - equal to the patched RTL (``make eco2-equivalence``); one pin that
       was moved twice in the table before now moves once

32.4 Results
============

The sign-off configuration ``signoff/rxbf_top_eco2.toml`` includes the
top's locked limits and the settings that the base uses, names the patched
design file, and holds the layout to ECO 1's by ``[frozen]``, whose
``layers`` lists TopVia1, TopMetal1, TopVia2 and TopMetal2. The work
build's whole run could not judge DRC and LVS, because that build had no
signed-off partition: the LVS check found nothing that shows the
partition clean, and the DRC check flattened it and failed 6,144
``metal1_pin`` off-grid items inside it. The clean build of release 1.6
signs the partition off first, and its release run of ECO 2 is the one
below (run record "Release 1.6").

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ECO 1 (release 1.5)
     - ECO 2 (release 1.6)
   * - verdict
     - whole run SIGNOFF PASS, 31 checks
     - release run SIGNOFF PASS, 31 checks
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 31
     - 73
   * - setup slack, func, slow / typical / fast
     - +0.539 / +2.045 / +2.531 ns
     - +0.331 / +2.032 / +2.535 ns
   * - hold slack, func, slow / typical / fast
     - +0.230 / +0.141 / +0.074 ns
     - +0.230 / +0.141 / +0.073 ns
   * - setup slack, shift, slow
     - +34.607 ns
     - +34.605 ns
   * - flat timing, func, slow setup / fast hold
     - +0.533 / +0.059 ns
     - +0.528 / +0.067 ns (flow parasitics)
   * - lines / branches covered
     - 99.6% / 98.1%
     - 99.6% / 97.9%
   * - mutants, own bench alone / with the extra bench
     - 25 / 26 of 30
     - 26 / 27 of 30
   * - equivalence with the patched RTL
     - equal
     - equal (sign-off equiv and rtl, ``make eco2-equivalence``)

The worst setup path starts at ``u_sequencer.cascade_flush``, whose
flop drives 82 fF out to the spare multiplexer of the head bit, about 390 um away,
and ends at ``u_cascade.head_word[3]`` (+0.331 ns). ECO 1's worst path
is unchanged. The flat timing of ECO 2 was run on the flow's parasitics
(``make eco2-flat-timing FLAT_FROM=flow``); on the sign-off parasitics it
is a step of ``make signoff``.

Only the touched nets changed their wiring, by ``scripts/eco_masks.py``
on ECO 1's and ECO 2's DEF files:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mask
     - Changed statements
     - Nets
   * - Metal1 / Via1
     - 297 / 239
     - 73 / 73
   * - Metal2 / Via2
     - 1,161 / 477
     - 73 / 61
   * - Metal3 / Via3
     - 625 / 121
     - 61 / 31
   * - Metal4 / Via4
     - 253 / 110
     - 31 / 15
   * - Metal5
     - 112
     - 15

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as the frozen
check also finds. The ECO stage (table, routing, the flow's final report
and GDS merge) takes about 95 s at four threads.

32.5 Not done
=============

* No simulation with cell delays asserts ``rst_n`` inside a bank access.
  The netlist check holds the structure, and the timing of the new reset
  tree is signed off as recovery and removal paths. A reset that reaches a
  bank request's fan-in before the core state register's D pin can still
  let one edge capture a request that it is changing, and the core state
  register is a single flop on an asynchronous input, whose metastable
  output would now reach asynchronous clears (design review, section 6,
  F22 and F23; README, section 2).
* The clear from the core state register through the 110 flops to the
  macro pins was timed once by hand with the timer's clear arcs enabled
  (flat netlists and the flow's parasitics of this build, slow corner, no
  derate): the worst functional pins are ``A_ADDR[5]`` of bank 2 at +0.436
  ns and ``A_MEN`` of bank 0 at +0.438 ns, ``A_BIST_MEN`` +2.084 ns, and
  ``A_BIST_DIN[30]`` of bank 3 misses by 0.333 ns through the BIST
  controller's ``element`` register. That miss is harmless, because
  ``A_BIST_MEN`` is low at the edge it misses. No project check runs this
  timing yet.
* The bench checks run on records that the runs already hold, not on the
  exact lines of the fault reports.
* The partition's BIST controller keeps the partition reset, because the
  line buffers keep nothing over a reset.
