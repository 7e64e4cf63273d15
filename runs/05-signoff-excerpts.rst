.. ======================================================================
.. 05-signoff-excerpts.rst
.. Excerpts of the whole sign-off runs and own checks
.. ======================================================================

============================
5 Sign-off excerpts
============================

5.1 Whole runs
==============

Both levels were run whole on the layouts of commit ``290080a``, the
partition first, with ``signoff run signoff/LEVEL.toml --record``. Lines
are cut at 150 characters, and the command's notes are left out. The
partition's run is given below.

.. code-block:: text

   signoff 1.6d: rxbf_partition (block, ihp-sg13g2); logs in /var/cache/rxbf-build/signoff/rxbf_partition
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 64 s
   PASS  macros       7 of 7 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  corners      12 of 12 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        42 of 42 items passed, 116 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  clocks       10 of 10 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 152 s
   PASS  sdc          20 of 20 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  bench        14 of 14 items passed, 344 s
   PASS  lvs          10 of 10 items passed, 395 s
   PASS  gatesim      22 of 22 items passed, 505 s
   PASS  power        3 of 3 items passed, 507 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  rtl          7 of 7 items passed, 596 s
   OPEN  mutants      1 of 2 items passed, 621 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/rxbf-build/signoff/rxbf_partition/mutants/mutan
   PASS  drc          3 of 3 items passed, 742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_beam_samples_per_kcycle=667 bench_cascade_latency_cycles=3 bench_power_from_ns=98443 bench_power_to_ns=1.2536e+05 synth_cells=32868 die
   SIGNOFF OPEN rxbf_partition (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's run is given below.

.. code-block:: text

   signoff 1.6d: rxbf_top (block, ihp-sg13g2); logs in /var/cache/rxbf-build/signoff/rxbf_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 3 s
   PASS  placement    3 of 3 items passed, 7 s
   PASS  antenna      1 of 1 items passed, 11 s
   PASS  crossings    3 of 3 items passed, 16 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  parasitics   3 of 3 items passed, 29 s
   PASS  electrical   19 of 19 items passed, 31 s
   PASS  slack        42 of 42 items passed, 31 s
   PASS  corners      12 of 12 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  rtl          6 of 6 items passed, 50 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  constrained  19 of 19 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 72 s
   PASS  exceptions   3 of 3 items passed, 72 s
   PASS  sdc          21 of 21 items passed, 73 s
   PASS  macros       11 of 11 items passed, 160 s
   PASS  gatesim      22 of 22 items passed, 239 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 291 s
   PASS  routing      6 of 6 items passed, 293 s
   PASS  ir           2 of 2 items passed, 306 s
   PASS  lvs          11 of 11 items passed, 366 s
   OPEN  mutants      1 of 2 items passed, 585 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/rxbf-build/signoff/rxbf_top/mutant
   PASS  drc          3 of 3 items passed, 662 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rxbf_partition: build/signoff/rxbf_partition/report.json says OPEN [open: the partition's own whole run is open on its mutants, so no run
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_beam_samples_per_kcycle=667 bench_cascade_latency_cycles=3 bench_power_from_ns=98443 bench_power_to_ns=1.2536e+05 synth_cells=5957 die_
   SIGNOFF OPEN rxbf_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

5.2 Own checks
==============

The project's own checks ran on the same layouts. Flat timing of both
levels from the sign-off netlists and parasitics (``make flat-timing``):

.. code-block:: text

   mode  corner  setup_wns  setup_tns   fail  hold_wns   hold_tns   fail  cross_su cross_ho  result
   func  slow     0.572      0.000      0     0.217      0.000      0     1.387    0.318  PASS
   func  fast     2.608      0.000      0     0.056      0.000      0     2.870    0.115  PASS
   shift slow    36.366      0.000      0     0.217      0.000      0    36.366    0.318  PASS
   shift fast    38.555      0.000      0     0.056      0.000      0    38.555    0.115  PASS

Power at the three workloads (``make power-workloads power-ratios``), in
mW of standard-cell power. The half row takes partitions 0 and 3 at their
idle power, since the partition's run measures only its copy 1, so it is
an estimate.

.. code-block:: text

   workload      top_mw  partition_mw   chip_mw   ratio  limit
   workload      13.639        36.962   161.485   1.000        
   idle           7.005         0.007     7.035   0.044   0.15 pass
   half          12.631        28.899    70.444   0.436   0.45 pass
   PASS power ratios

Scan shift through every chain of the routed top (``make scan-shift
LEVEL=rxbf_top``), and the four-state reset check (``make x-check``):

.. code-block:: text

   PASS scan shift: 19 chains, 2290 edges
   rtl/reset.log:PASS reset check: every control output known after reset
   netlist/reset.log:PASS reset check: every control output known after reset
