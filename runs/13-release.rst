.. ======================================================================
.. 13-release.rst
.. Release 1.0: the build from a clean checkout and its reports
.. ======================================================================

==============
13 Release 1.0
==============

13.1 How the release was built
==============================

Release 1.0 was built from commit ``060ce6c`` in a new clone with an empty
build folder, an empty HOME and only the tool paths in the environment, on
2026-12-24, at four threads for every flow step:

.. code-block:: text

   make signoff                                   00:29 to 01:15, exit 2
   signoff run signoff/rxbf_partition.toml --release -j 6 --out build/release/rxbf_partition
   signoff run signoff/rxbf_top.toml --release -j 8 --out build/release/rxbf_top
   make handoff                                   exit 0, 47 files

``make signoff`` built both levels to GDS with the ECO stage, ran the
``signoff`` command whole on each level, and then the project's own
checks. Its exit status is that of its one failed step,
``signoff-rxbf_top``, which requires SIGNOFF PASS and got SIGNOFF OPEN.
Every other step passed.

13.2 Whole sign-off runs
========================

.. code-block:: text

   SIGNOFF PASS rxbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   OPEN  mutants      1 of 2 items passed, 733 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN rxbf_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The partition's mutants pass in the whole run with its own bench as an
extra bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 601 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

The figures of both whole runs are equal to those recorded in
``runs/signoff.csv`` from the whole runs of commit ``3a7615c``; the
release runs below compare them with that record.

13.3 Release runs
=================

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 671 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL rxbf_partition (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 781 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  levels       0 of 1 items passed, 0 s
           fail rxbf_partition: build/release/rxbf_partition/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL rxbf_top (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

The control item of the partition's mutants passed, and its report
(``report.json`` of the release run) reads:

.. code-block:: text

   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Every other check of both release runs passed, among them the record
check, which compares each run's figures with ``runs/signoff.csv``
(18 items at the partition, 20 at the top). The top's release run reads
the partition's release report for its ``levels`` check, so the
partition's failure there fails it too.

At a release the sign-off command counts only the design's own bench,
which for the partition is the top's bench through the level above, and
takes no open item. The partition's own bench, which catches survivors 4
and 25 of the draw over all modules, is an extra bench and does not
count there. The top's bench has the twelve runs that the command allows
at most. Neither release run is signed off, and release 1.0 is therefore
a release of layouts that are not signed off at the top.

13.4 Own checks of the release build
====================================

.. code-block:: text

   rxbf_partition: 4 chains, 4451 scan elements      PASS scan shift: 4 chains, 2290 edges
   rxbf_top: 19 chains, 19340 scan elements          PASS scan shift: 19 chains, 2290 edges
   PASS reset check: every control output known after reset     (RTL, and routed netlists)

   mode  corner  setup_wns  setup_tns   fail  hold_wns   hold_tns   fail  cross_su cross_ho  result
   func  slow     0.314      0.000      0     0.202      0.000      0     1.344    0.377  PASS
   func  fast     2.569      0.000      0     0.046      0.000      0     2.812    0.123  PASS
   shift slow    34.088      0.000      0     0.202      0.000      0    34.088    0.377  PASS
   shift fast    37.483      0.000      0     0.046      0.000      0    37.483    0.123  PASS
   func slow clock gap clk - s_axi_aclk 0.189 ns (mean arrival 2.763 and 2.575 ns)
   func fast clock gap clk - s_axi_aclk 0.044 ns (mean arrival 1.154 and 1.110 ns)
   FLAT TIMING PASS

   workload              top   u_partition0   u_partition1   u_partition2   u_partition3           chip          ratio          limit
   workload           13.553         36.700         36.575         36.428         35.619        158.876         1.0000
   idle                6.839          0.018          0.018          0.019          0.019          6.913         0.0435           0.15 pass
   half               12.527          0.122         28.493         28.242          0.119         69.503         0.4375           0.45 pass
   PASS power ratios

   rail   partition_mv          copy    top_mv    sum_mv  sum_pct  limit
   VDD           0.510  u_partition0     3.708     4.218    0.351    2.0 pass
   VSS           0.779  u_partition2     3.558     4.336    0.361    2.0 pass
   PASS IR drop

   PASS mutant proof top_28_fetch_last: equivalent, as expected
   PASS mutant proof top_5_zone_beams: equivalent, as expected
   PASS mutant proof top_27_mbist_element: equivalent, as expected
   PASS mutant proof selftest_fetch_first: different, as expected

Each flat-timing line also printed zero drivers without parasitics and
zero parasitic pins outside the netlist, on all nets and on the nets
through a partition pin. The clock gap of the flat run is the mean
arrival over all registers of each clock; the figure of the sign-off
command's clock arrivals (``make signoff-figures``) is 0.159 ns slow and
0.015 ns fast. The self-tests of the power ratios (ten times the idle
power, a copy's report in another's place) and of the drop (ten times the
factor, 3.515% and 3.614%) failed, as they must.

13.5 Hand-off
=============

``make handoff`` wrote 47 files for both levels and read the LEF and the
three Liberty views of each level back in nine sessions a level, with the
timer, with OpenROAD and with the layout tool, all of which passed. Its
manifest, with each file's size and SHA-256 and the commit on a clean
tree, is ``runs/13-release-manifest.txt``.

13.6 CI
=======

CI ran on another clean clone of commit ``060ce6c`` with an empty HOME at
the same time: 30 steps passed in 14 minutes and none failed, and two
missed on items of the pending list (``floorplan_rxbf_top``,
``overflow_rxbf_top``).
