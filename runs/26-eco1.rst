.. ======================================================================
.. 26-eco1.rst
.. ECO 1 made in metal on the top's spare cells
.. ======================================================================

=====================
26 ECO 1 in metal
=====================

ECO 1 adds ``ERRORS`` bit 7, a cascade word at the port of a head chip
(specification, section 13), to the top's final layout of release 1.3 in
metal alone. The RTL and bench changes are patches in ``eco/`` that make
applies to copies, the base layout is rebuilt from the locked sources, and
``make eco1`` finds the patch, maps it onto the top's spares and routes it
on Metal4 and below. The figures below are from a work build of commit
``284f9b7`` at four threads, whose base layouts equal those of release 1.3
(the top's ``7_eco.def`` has the release's SHA-256). Release 1.4 repeats
them from a clean build (run record "Release 1.4").

26.1 Finding the patch
======================

No tool computes a functional patch, so ``scripts/eco_patch.py`` compares
the netlist written from the top's final layout with the patched RTL's,
synthesized with the same settings. Both are simulated with the same 2,048
random values at every register output, input and macro output, which
pair by name, and a net of the layout is taken for a net of the new
netlist only where an exact proof says that both compute the same function
(all values of up to 12 sources, and the Z3 solver beyond). Random words
alone were not enough: a decode that is 1 in one case out of 2^14 reads 0
in every word, so the first version took the read of ``ERRORS`` for a
constant and did not see that ``response_data[7]`` changes at all.

With the proofs the script finds one new register (``errors[7]``) and one
changed next state (``response_data[7]``), and nothing else changes at an
output or a macro pin. The changed register is mended in its own cone
where the layout allows it: the script tries each gate input that reaches
that register alone, and moves it from its net N to N | T, N & !T or
N ^ T, where T is the new register's output with one net that meets it in
the new netlist. The first that the solver proves is taken. The new
register's cone is copied from the new netlist back to the first nets that
the layout already carries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Patch
     - Gates
     - Clusters
     - Nets read
   * - cone copy of both registers, nearest spares
     - 34
     - 8, x 434 to 2,284 um
     - 26
   * - rewired read multiplexer, cone copy of bit 7
     - 13
     - 3
     - 10
   * - as above, with sparse nets paired by proof
     - 9
     - 2
     - 8
   * - as above, no port nets, no net near the fanout limit (release)
     - 10
     - 2 (02 and 03)
     - 8

The first row re-implements the whole bit 7 of the read multiplexer and
would have sent the read path across 1.8 mm of the top four times. The
release patch moves input B1 of the multiplexer's gate ``_08169_``
(``sg13g2_o21ai_1``) from ``_03668_``, the old term of bit 7, to
``_03668_ & !(errors[7] & sel)``, where ``sel`` is the complement of
``_03573_``, the decode of the ``ERRORS`` address. The new flop
``spare_03_sdfrbpq_1_1`` takes its next state from six gates: the write-1
clear from ``_03805_`` (the layout's own decode of a write to ``ERRORS``
with byte 0 enabled) and ``copy_data[7]``, and the event from ``_00003_``
(``CONTROL`` bit 0) and ``net505`` (``cas_in_valid`` behind its input
buffer). Its reset comes from ``net2326``, a branch of the core reset's
tree with room for one load. The table of every spare, its function and
its nets is ``build/rxbf_top_eco1/patch/patch.tsv``, which the script
writes.

26.2 Routing in metal
=====================

``flow/common/spare_eco.tcl`` connects the spares in the database, frees
each spare's tie, stitches the new flop into a scan chain and routes the
touched nets. The router took four tries to keep the layers above Metal4
as they were.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Try
     - Result
   * - detailed route with Metal4 as its top layer
     - 1,628 nets with wire above Metal4 routed anew (DRT-9675)
   * - top layer TopMetal1, touched nets first on guides of Metal2 to
       Metal4
     - 16 touched nets took Via4 and Metal5 (frozen check: layer/Via4 and
       layer/Metal5 fail)
   * - every other net made special while the router runs, top layer Metal4
     - only the touched nets that had wire above Metal4 changed there (3
       nets, a Via4 each gone)
   * - those nets joined by a stub to a pin they already reach
     - cut shorts on ``copy_data[7]`` where the stub's via met the net's own
   * - the stub ends on a pin shape laid on the net's own wire at or below
       Metal4, the net's wire detached while the router runs
     - clean, and the layers above Metal4 unchanged

A net whose wire reaches above Metal4 is therefore never routed again. Its
new pin is joined by a stub net from the pin to a temporary pin shape on
the nearest point of the net's own wire on Metal2 to Metal4, routed with
the others and then merged into the net's wire, after which the temporary
pin is removed. ``detailed_route -check_only`` on the whole layout must
then report nothing, or the stage fails. The patch finder reads a net with
wire above Metal4 only where no other net carries its function, and a pin
leaves its net only where that net is routed below Metal4, since the old
wire at that pin must go. In the release patch two nets are joined so,
``copy_data[7]`` and ``net505``.

The detailed router's antenna cure adds diodes, which would be new cells,
so it runs with ``-skip_antennas``, and ``repair_antennas -jumper_only``
would bridge any fault. The release patch had none. A route with Metal3 as
the top layer was tried on the same patch: four nets then had to be
joined by stubs, the antenna check found faults, and one violation was
left after the bridges, so Metal4 is the lowest top layer that routes the
change.

The first whole sign-off run of the ECO, on the patch with 9 gates,
failed three checks, each mended in the script. The antenna check found
three nets over the rule (``cas_in_valid`` at ratio 530, and two others at
223 and 481), the electrical check found two drivers at nine loads
against the limit of eight, and the port check found ``cas_in_valid``
meeting logic without its buffer. The patch finder now reads no port's
net and no net with more than six loads, and the scan stitch takes a
neighbour whose scan enable has room for one more load, which cleared a
ninth load on a scan enable buffer in shift mode.

26.3 Scan
=========

The new flop joins the nearest chain whose scan input comes straight from
another flop on the ungated ``clk`` tree, whose scan net stays below Metal4
and whose scan enable has fewer than eight loads. It takes the scan input
of ``u_sequencer.partition_on[0]``, from ``u_sequencer.load_count[0]``,
and drives that scan input, 262 um away. Chain 16 grows from 694 to 695
flops. ``make eco1-scan-shift`` traces the chains of the changed netlist
and shifts a pattern through all 19.

26.4 Results
============

The sign-off configuration ``signoff/rxbf_top_eco1.toml`` includes the
top's locked limits and the settings that the base uses, names the patched
design file, and holds the layout to the base by ``[frozen]``. Its
``layers`` names the layers that the check compares and must find
unchanged, which are Metal5, TopMetal1, TopMetal2 and the vias above Metal4,
so it lists the complement of what the change may touch. The whole run
below was made with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3 top
     - ECO 1, work build
   * - verdict of the whole run
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - -
     - 31
   * - setup slack, func, slow / typical / fast
     - +0.539 / +2.113 / +2.574 ns
     - +0.539 / +2.045 / +2.531 ns
   * - hold slack, func, slow / typical / fast
     - +0.229 / +0.141 / +0.074 ns
     - +0.230 / +0.141 / +0.074 ns
   * - setup slack, shift, slow / typical / fast
     - +34.609 / +36.530 / +37.654 ns
     - +34.607 / +36.529 / +37.654 ns
   * - hold slack, shift, slow / typical / fast
     - +0.229 / +0.141 / +0.074 ns
     - +0.230 / +0.141 / +0.074 ns
   * - equiv and rtl against the patched RTL
     - -
     - pass (``make eco1-equivalence`` also equal)
   * - bench, gatesim, coverage
     - pass, 99.6% / 98.1%
     - pass, 99.6% / 98.1%
   * - mutants, whole run
     - 26 of 30, 19 of 20
     - pass (83.3% by the design's own bench alone)
   * - DRC, LVS, antenna, routing
     - clean
     - clean

Only the touched nets changed their wiring: ``scripts/eco_masks.py``
compares the routing of both DEF files net by net.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mask
     - Changed statements
     - Nets
   * - Metal1
     - 74
     - 31
   * - Via1
     - 44
     - 31
   * - Metal2
     - 209
     - 31
   * - Via2
     - 87
     - 22
   * - Metal3
     - 263
     - 22
   * - Via3
     - 76
     - 15
   * - Metal4
     - 44
     - 15

Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as
the frozen check also finds. The ECO stage itself (patch, routing, the
flow's final report and GDS merge) takes 48 s at four threads.

26.5 A trap of the build
========================

The first version of ``make eco1-equivalence`` passed the patched RTL's
file list to a second make on its command line. Make passes such a
variable to every make below it, so the stage keys of both levels saw the
patched files and both levels were rebuilt from the patched RTL in the
work build. That build was restored from the release build and checked
(``7_eco.def`` equal again), and the target now has no prerequisite, so
no stage of the flow is reached from it.

26.6 Not checked
================

The stricter antenna deck was not run on the changed layout. The table of
section 26.1 comes from the patch finder's own counts on work builds, and
only the release row was laid out and signed off.
