.. ======================================================================
.. 35-topmetal2.rst
.. Wide-line spacing of the top's TopMetal2, mended in metal
.. ======================================================================

==========================
35 TopMetal2 spacing
==========================

The kit's recommended rule TM2.bR asks for 5.0 um between two TopMetal2
lines that run side by side for more than 50 um where one of them is
wider than 5.0 um. The top's layout of release 1.7 and every ECO layout
broke it, and no sign-off run showed it. Release 1.8 narrows the lines in
metal on the top's final layout, before ECO 1. The figures below are from
the work build of commit ``2206df0`` at four threads, unless a section
names another.

35.1 Places
===========

``make check-topmetal2`` (``scripts/topmetal2_space.py``) measures the
rule on a GDS: every TopMetal2 edge against the parts of TopMetal2 that
are wider than 5.0 um, over a projection of more than 50 um, with no
edge counted as a shield, and with the rule's values read from the kit's
rule table. On the layout before the mend it finds six places, the same
on the top and on each ECO:

.. code-block:: text

   FAIL TM2.bR: unmended: 6 places closer than 5.0 um beside a line wider than
     5.0 um over more than 50.0 um: (13.50, 950.67) 3.00 um over 1879.3 um;
     (761.76, 950.67) 4.88 um over 1893.3 um; (1511.52, 950.67) 4.88 um over
     1893.3 um; (2261.28, 950.67) 4.88 um over 1893.3 um; (2709.54, 1737.84)
     3.00 um over 301.0 um; (3009.54, 800.67) 3.00 um over 1579.3 um

Three are the ring's pairs of TopMetal2 sides, 8 um wide and 3 um apart
(west, east, and the step beside the keep-out), and three the TopMetal2
straps over each channel's pair of TopMetal1 straps, 10 um wide over
straps 14.88 um apart, so 4.88 um apart.

The sign-off's DRC runs the kit's deck, which declares the rule. Run on
its TopMetal2 table alone (the kit's ``run_drc.py`` with ``--table
topmetal2``), the deck found nothing on the top before the mend, found
the case ``wide_by_narrow`` of ``tests/cases/topmetal2_space`` (a 10 um
line 4.99 um from a 2 um line) and did not find the case ``wide_pair``
(two 8 um lines 3 um apart). KLayout's separation check in its Python
module, with the deck's inputs and figures, gives no marker on the top
before the mend with shielding, the deck's setting, and twelve edge
pairs, the six places in both directions, without it. A wide
line's own edge, which lies in both inputs of the check, seems to shield
the facing line; this was read from those runs, not from KLayout's code.
The project's check therefore stands in for this rule of the sign-off's
DRC.

35.2 Mend
=========

``make tm2 LEVEL=rxbf_top`` runs ``flow/common/topmetal2_space.tcl`` on
the top's final database. It finds the pairs by the rule's figures among
the supply nets' TopMetal2 shapes, narrows the VDD line of each on the
side that faces its neighbour until the gap is 5.5 um, narrows a VDD pin
box on such a line with it, and draws every TopVia2 array under it that
the narrower line no longer encloses again, with as many columns as fit
both the new line and the old array's lower metal, at the same rows. It
fails if a pair is left, if a pair has no VDD line, or if a line would
hold no cut. The flow's final report and GDS merge then run on it as the
variant ``tm2``.

.. code-block:: text

   [INFO FLW-0403] 88 TopMetal2 shapes of the supply nets, 6 pairs closer than 5.000 um over more than 50.000 um.
   [INFO FLW-0409] VDD TopMetal2 (4.000, 4.000) - (12.000, 1897.340) narrowed to 5.500 um, x from 4.000 to 9.500.
   [INFO FLW-0409] VDD TopMetal2 (1499.080, 4.000) - (1509.080, 1897.340) narrowed to 9.380 um, x from 1499.080 to 1508.460.
   [INFO FLW-0410] Pin of VDD at (1504.080, 8.000) narrowed to x from 1499.080 to 1508.460.
   [INFO FLW-0412] VDD TopVia2 array at (8.000, 8.000) of 4x4 cuts drawn again as 2x4 at (6.780, 8.000).
   [INFO FLW-0412] VDD TopVia2 array at (754.320, 8.000) of 5x4 cuts drawn again as 4x4 at (754.050, 8.000).
   [INFO FLW-0414] TopMetal2 mended: 6 uprights narrowed, 1 pin boxes narrowed, 12 TopVia2 arrays drawn again, no pair left.

The VDD line was taken in each pair because it is the outer one of the
ring, whose outer edge then stays 4.0 um from the die edge or the
keep-out, and in each channel pair the west one, whose arrays along the
channel's TopMetal1 strap (6 um wide) stay enclosed. The gap of 5.5 um
keeps 0.5 um from the rule. The ring's VDD sides carry current only
between its north and south sides, which the taps feed. TopMetal2 covers
27.41% of the die after the mend, against 27.64% before and the kit's
minimum of 25% (TM2.c), measured on the two GDS files of the work build.

A diff of the mended top's DEF against ``7_eco.def`` has 43 changed lines: the six
narrowed lines, the twelve arrays, one new via definition
(``rxbf_topvia2_2x4``) and the one tap. The stage took under a minute and
wrote the same DEF (SHA-256 ``00565fd1``) in two runs. ECO 1, ECO 2 and
ECO 3 were then rebuilt on it; their tables of spares and pin moves are
unchanged (ECO 1's names its new start DEF in its header), their routers
end with no violation, and their DEF files have the SHA-256 ``8a780f81``,
``581c2475`` and ``31d42f63``, which the ECO base checks now hold.

35.3 Checks
===========

The frozen check of ``signoff/rxbf_top.toml`` compares the mended top
with ``7_eco.def``. It holds the ports, pins, pin order, outline,
placement, base layers, clock tree and every layer from Metal1 to
TopMetal1. The redrawn arrays' TopMetal1 pads are smaller than the old
ones and lie inside the ring's TopMetal1 sides, so the check lists VDD
under ``except``; its note shows that the one change it allows is on
TopMetal1.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 23 s
           note: layer/TopMetal1: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1

``make check-topmetal2`` passes on the four layouts:

.. code-block:: text

   PASS TM2.bR: rxbf_top: no place closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um (88 TopMetal2 polygons, 88 with wide parts)
   PASS TM2.bR: rxbf_top_eco1: ... (88 TopMetal2 polygons, 88 with wide parts)
   PASS TM2.bR: rxbf_top_eco2: ... (88 TopMetal2 polygons, 88 with wide parts)
   PASS TM2.bR: rxbf_top_eco3: ... (88 TopMetal2 polygons, 88 with wide parts)

Its self-test (``make check-topmetal2-selftest``) fails on two lines of
8 um 3 um apart over 100 um, on a 10 um line 4.99 um from a 2 um line, on
a layout without TopMetal2, on a missing GDS, a missing top cell and a
rule table without TM2_bR, and on the top before the mend with its six
places, and passes on the same pair over 50 um, on two 5 um lines 3 um
apart and on two 10 um lines 5 um apart.

35.4 Sign-off runs
==================

The whole runs of the work build, one at a time at eight jobs, the
partition's first so that the tops' could judge DRC and LVS:

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   rxbf_top (the mended top against 7_eco.def)
   PASS  slack        42 of 42 items passed
   PASS  frozen       19 of 19 items passed
           note: layer/TopMetal1: frozen.except allows 1 changes
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PASS rxbf_top: 32 passed; not applicable: rebuilt, faults

   rxbf_top_eco3
   PASS  frozen       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rxbf_top_eco3: 32 passed; not applicable: rebuilt, faults

   SIGNOFF PASS rxbf_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rxbf_top_eco1: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - base top
     - ECO 1
     - ECO 2
     - ECO 3
   * - setup, hold slack (ns)
     - +0.539, +0.074
     - +0.539, +0.074
     - +0.331, +0.073
     - +0.184, +0.074
   * - drop on VDD, VSS (%)
     - 0.188, 0.194
     - 0.188, 0.194
     - 0.188, 0.194
     - 0.188, 0.194
   * - power (mW, the sign-off's power check)
     - 129.24
     - 129.24
     - 129.25
     - 129.26
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 1 (VDD)
     - 0, 0, 0, 0; 31
     - 0, 0, 0, 0; 73
     - 0, 0, 0, 0; 93

Each run's record check found every recorded figure within its tolerance
of ``runs/signoff.csv``, which was not written again. The flat timing on
the sign-off parasitics gives func +0.533 ns setup (slow) and +0.059 ns
hold (fast) and shift +34.581 and +0.059 ns for the base top, and func
+0.185 and +0.059 ns and shift +34.579 and +0.059 ns for ECO 3, the
figures of release 1.7.

35.5 CI
=======

CI (``make ci``) on a clean clone of ``5fa5faa`` failed the cell count
self-test: the count script takes each level's final DEF from its
sign-off configuration, which now names ``8_tm2.def``, and the top's
small case still had the old name. Of its first 37 steps, through the
top's flow, the mend and ECO 1's layout, that was the only failure, beside
the two listed misses met so far. The run was then stopped and its clone
removed, so the failures of the step it was in (ECO 1's frozen check) and
of those after it tell nothing of the design. Commit ``a51453c`` renames the case file, and CI on a clean
clone of it passed 94 steps and failed none, with the four listed misses
of the top's utilization at both outlines, its one gcell edge and the
ECO 1 bench self-test, in 70 minutes. CI on a clean clone of ``50efa8c``,
which gives each level's final stage one table in the ``Makefile`` and
drops a dead variable of the mend script, gave the same: 94 passed, 0
failed, the same four listed misses, in 70 minutes.
