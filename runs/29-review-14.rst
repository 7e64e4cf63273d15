.. ======================================================================
.. 29-review-14.rst
.. Findings of the release 1.4 review, with fixes and figures
.. ======================================================================

=========================================
29 Findings of the release 1.4 review
=========================================

The review of release 1.4 found seven faults in ECO 1's build and checks.
Nothing tied the ECO's start to the released base or kept its
gate-to-spare table, the layout script and the patch finder held fewer
layers than the frozen check compares, and the flat timing excused spare
outputs by name. The scan trace excused the ECO's new flop from the rule
that every scan flop stands on a chain, the bench self-test tried the
patched bench on one wrong design alone, and four figures of the README
stood in no run record. The checks below were run on a
copy of a full build whose final DEF files equal the release build's (the
ECO's routed DEF has the SHA-256 ``d36ae446`` of the release manifest).
The reports quoted in section 29.3 are those of the rebuild of commit
``3d5ef0c`` (run record "Release 1.4 after the release", section 28.1),
whose layouts equal the release build's byte for byte.

29.1 The scan check and the ECO's flop
======================================

``scripts/scan_chains.py`` left every flop named ``spare_*`` out of the
rule that each scan flop stands on exactly one chain. The flop that ECO 1
takes, ``spare_03_sdfrbpq_1_1``, keeps its name, so the trace could not
see it leave chain 16. The stitch was undone in copies of the ECO's
routed netlist in three ways and each copy traced with the old and the
new script:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Copy of the ECO's netlist
     - Script of the release
     - Script after the fix
   * - scan input and enable of the flop back on its tie, and
       ``u_sequencer.partition_on[0]`` given its old scan input
       ``u_sequencer.load_count[0]``
     - passes with chain 16 at 694 flops and 19,719 scan elements, and
       the scan shift passes (19 chains, 2,336 edges)
     - fails with "1 scan flops of rxbf_top are on no chain, such as
       spare_03_sdfrbpq_1_1"
   * - only the neighbour given its old scan input (the layout script's
       line ``move_pin $best SCD $output`` left out)
     - fails, since the chain branches at ``u_sequencer.load_count[0]``
     - fails the same way
   * - every pin of the flop but its clock back on its tie, and its
       output cut
     - passes with chain 16 at 694 flops
     - fails with "the chains hold 0 scan flops more than the base's,
       not 1"

The case named in the review, the neighbour's reconnection broken alone,
was already caught, because the flop and its neighbour then share one
scan input. The first case passed both the trace and the shift.

Two rules now close it. A spare flop is excused only while every pin but
its clock is on the net of a tie cell and its output drives nothing. And
``make eco1-scan-shift`` traces the base top's netlist beside the ECO's,
and requires every chain of the ECO to hold the base's blocks and flops in
the base's order, with exactly as many flops more in all as the patch
table has register rows (one). ``make eco1-scan-shift-selftest`` writes
the three copies above and requires each to fail with its message. It
takes 34 to 42 s and runs in CI after the ECO's scan shift.

.. code-block:: text

   make eco1-scan-shift            rxbf_top: 19 chains, 19720 scan elements
                                   PASS scan shift: 19 chains, 2336 edges (27 to 37 s)
   make eco1-scan-shift-selftest   PASS ECO 1 scan self-test: the undone stitch, the
                                   restored neighbour and the freed spare failed (34 to 42 s)
   make scan-shift-selftest        rxbf_partition: 4 chains, 4541 scan elements, PASS
     LEVEL=rxbf_partition
   make scan-shift-selftest        rxbf_top: 19 chains, 19719 scan elements, PASS
     LEVEL=rxbf_top

The base's 16 spare flops of the partition and 8 of the top pass the new
rule as idle, and chain 16 of the ECO holds 695 flops against 694.

29.2 Wrong designs of bit 7
===========================

The bench self-test showed the patched bench failing only on the locked
RTL, in which bit 7 never sets. Five wrong designs of bit 7 are now
patches on the ECO's RTL in ``tests/cases/eco1_bench/``, and ``make
eco1-bench-selftest`` runs each through the three runs of the patched
bench that check the bit. The line ``# Caught:`` of a patch names the
message that the first failure of at least one run must hold. The table
gives the runs that fail and their first message.

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 28

   * - Patch
     - Wrong design
     - Runs that fail
     - First message
   * - ``head_ignored``
     - every cascade word sets bit 7, whatever the head bit
     - errors, resets, conflicts
     - ERRORS bit 7 read 1, expected 0
   * - ``clear_wins``
     - a clear of bit 7 wins over a cascade word at the same edge
     - conflicts
     - ERRORS bit 7 read 0, expected 1
   * - ``clear_any_strobe``
     - bit 7 cleared by a write without byte strobe 0
     - none
     - none (listed miss)
   * - ``reset_set``
     - bit 7 set by the core reset
     - errors, resets, conflicts
     - ERRORS bit 7 read 1, expected 0
   * - ``sequencer_head``
     - bit 7 judged by ``line_head``, the sequencer's copy of the head
       bit taken at each arm
     - errors, conflicts
     - ERRORS bit 7 read 0, expected 1 in errors, and read 1, expected 0
       in conflicts

The clear without byte strobe 0 passes all twelve runs of the patched
bench, from ``workload`` to ``conflicts``, because no run writes
``ERRORS`` without that strobe. The locked bench and its ECO patch stay
as they are, so the case is kept and listed as a miss by ``# Caught:
none`` in its patch. The self-test prints it as a miss, and fails if a
listed miss is ever caught, if a named message is not seen, or if a patch
has no ``# Caught:`` line. Each of these four faults was put into a copy
of a case once, and each failed the self-test. The self-test now takes
39 to 59 s in two runs, against 18 s before.

The ECO's whole sign-off run (report of the rebuild of section 28.1)
drew 30 mutants and 21 in control, of which 107 was set aside by rule.
None lies on a line of bit 7 (``head_word``, ``error_events``,
``error_clear``, the ``errors`` register and its read in
``rxbf_registers.v``, and the ``cascade_valid`` connection in
``rxbf_top.v``). Two lie in logic that bit 7 shares with other registers,
and both are caught by ``test=idle``:

* 11, ``rxbf_registers.v`` line 312, the read multiplexer's decode of
  ``LINE_COUNT`` with one constant bit inverted;
* 97, ``u_registers.copy_write`` stuck at 0, which blocks every register
  write, the clear of ``ERRORS`` among them.

The sign-off mutants therefore do not test the patched bench's checks of
bit 7, and the wrong designs above stand in for them.

29.3 Sources of the README's figures
====================================

The README quoted four figures of the ECO that no record held in that
form. Their sources and the corrected wording are these:

* **Flat timing in shift mode.** The README gave +34.581 / +0.059 ns for
  both levels "the same with the ECO", from release 1.3's record (run
  record "Release 1.3", section 25.5). The ECO's figure was read from
  ``make eco1-flat-timing`` in the rebuild of section 28.1, whose
  ``build/flat-rxbf_top_eco1/signoff/summary.txt`` holds the lines below.
  ``make flat-timing`` in that build gives the base the same shift
  figures, and +2.584 ns of setup slack at the fast corner in the
  functional mode against the ECO's +2.541 ns.

  .. code-block:: text

     mode  corner  setup_wns  setup_tns   fail  hold_wns   hold_tns   fail  ...  result
     func  slow     0.533      0.000      0     0.188      0.000      0     ...  PASS
     func  fast     2.541      0.000      0     0.059      0.000      0     ...  PASS
     shift slow    34.581      0.000      0     0.188      0.000      0     ...  PASS
     shift fast    37.697      0.000      0     0.059      0.000      0     ...  PASS

* **Static drop of the top, 0.187%.** It is the item ``drop/VDD`` of the
  sign-off ``ir`` check in the whole runs of the top and of the ECO, and
  0.194% is the item ``drop/VSS``. The release record's single figure of
  0.194% is the run's ``ir_drop_pct``, the worse rail. ``make
  eco1-power`` prints the same drops (``top 2.240 mV (0.187%)`` on VDD).

  .. code-block:: text

     drop/VDD  pass  0.187 % (at most 0.8), 2.24 mV at u_cascade.head_word[3]$_DFF_PP0_ (1898.45, 1594.67)
     drop/VSS  pass  0.19392 % (at most 0.8), 2.33 mV at clkbuf_7_1__f__00243_ (1448.04, 1629.56)

* **"The ECO's own diodes".** The ECO adds no cell, as its frozen check
  finds. The diodes meant are the base top's 451, which the ECO keeps:
  424 beside the partitions' inputs, placed by ``flow/rxbf_top/diodes.tcl``,
  and 27 from the flow's antenna repair. Both the base's ``7_eco.def``
  and the ECO's ``8_eco1.def`` hold 451 ``sg13g2_antennanp`` cells, and
  the partition holds none. Section 28.3 now says so.
* **The ECO stage's time.** Three figures stood for different scopes and
  builds:

  .. list-table::
     :header-rows: 1
     :widths: 30 40 30

     * - Figure and record
       - Scope
       - Build
     * - 48 s, section 26.4
       - patch, routing, final report and GDS merge
       - work build of ``284f9b7``, not kept
     * - 25 s, section 27.2
       - the same scope (05:19:18 to 05:19:43)
       - release build
     * - about 42 s, section 27.5
       - the same with the synthesis of the patched RTL (about 17 s)
       - release build
     * - 36 s, and about 48 s
       - the same scope, and with synthesis, from the times of the
         files (07:59:41.9 to 08:00:17.5, and from the patched sources
         at 07:59:29.0)
       - rebuild of section 28.1
     * - 94 s, section 28.2
       - ``make eco1`` with synthesis
       - copy of the rebuild of section 28.1, machine shared
     * - 66 s
       - ``make eco1`` with synthesis, timed
       - the copy of this record

  The run time of the ECO stage, synthesis apart, is therefore 25 s to
  48 s at four threads, depending on the machine and its load. The
  ``make eco1`` of this record remade the synthesis, the patch table and
  the layout, whose netlists, patch table and routed DEF equal the
  build's byte for byte.

The README's rows of flat timing and static drop now name these sources.

29.4 The ECO's start and its patch table
========================================

The frozen check of the ECO's sign-off configuration starts from the
base as the locked sources rebuild it, so a drift of the rebuilt base
would be shared by the start and the ECO and pass unseen. The released
base DEF's SHA-256 (``b0e2f3d6``) is now committed beside the ECO's
settings (``eco/rxbf_top_eco1.base.sha256``), and ``make eco1-base-check``
runs ahead of every ECO step and stops when the rebuilt start differs or
is older than its database. The gate-to-spare table is committed as a
generated file (``eco/rxbf_top_eco1.patch.tsv``, written by
``scripts/eco_patch.py``), the ECO build stops when the rebuilt table
differs from it, and the hand-off copies it, so that the manifest lists
its SHA-256. The self-tests ``eco1-base-selftest`` and
``eco1-table-selftest`` fail on a base with one cell moved and on a
changed table.

29.5 Held layers and the layout script
======================================

The held layers came from a Makefile list that left out Via4, TopVia1
and TopVia2, and the patch finder read only the wire layer of each DEF
statement. Both scripts now take the layer list from ``[frozen]``, and
the patch finder resolves each via's layers from the LEF, failing on a
via it can't resolve. On a DEF where ``net505`` reaches Metal5 only by a
Via4, the old finder held only ``copy_data[7]`` and the new one holds
both. The layout script now stops (FLW-0980) when a held net loses a pin,
fails on a missing router report, and takes the new nets' names from the
table. ``eco1-held-selftest`` covers these cases. The via-only net is
held, the lost pin fails on ``remap3290/A`` of ``net505``, and the
missing report and an added violation fail in the Makefile's check after
the router, since the router itself stops when it can't write the report.

29.6 Freed ties in the flat timing
==================================

The flat timing left out any spare or tie whose output reached no other
pin, by its name. The review's fix, a freed tie taken off its net, was
built first. Its routed DEF differs from release 1.4's in the 11 empty
``spare_*_tied`` nets, which are gone, and in one reroute of
``eco1_n7`` by one track on Metal2 and Metal3, with nothing changed on
Via4 or above. The frozen check then counts the 11 ties as removed,
because it counts only cells with a connected pin::

    fail cells_removed: 11 (at most 0)

That goal of the ECO's configuration holds the change to metal alone, so
the freed ties stay on their nets. The flat timing now leaves out an
unloaded driver only when its cell has no input, which is a tie, and
names each one (the 11 freed ties of the ECO, none in the base). A taken
spare gate whose output has no load counts as unannotated. Its self-test
fails on a tie net with a load and no parasitics and on an unloaded spare
gate's net (``eco1_n10``). The ECO's flat timing on the flow's own
parasitics is a CI step.

29.7 The ECO rebuilt
====================

With these checks, ``make eco1`` rebuilt the ECO from its patched sources
in a copy of the release build in 53 s. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - After the fixes
   * - ECO's routed DEF, SHA-256
     - ``d36ae446``
     - ``d36ae446``
   * - patch table, SHA-256
     - ``38043430``
     - ``a5b3c595`` (the same 12 rows, a header of two lines)
   * - frozen and slack items (``--only frozen,antenna,electrical,slack``)
     - 13 of 13, 42 of 42
     - 13 of 13, 42 of 42, setup +0.539 ns, hold +0.0735 ns
   * - flat timing, functional, slow (setup, hold)
     - not in CI
     - +0.549 / +0.153 ns on the flow's parasitics, in CI
   * - flat timing exemptions
     - 11 spares by name
     - 11 ties by function, each named

``make eco1-equivalence`` proved the ECO equal to its patched RTL, and
``make eco1-scan-shift`` passed 19 chains with chain 16 at 695 flops. CI
in the work tree on the copy of the release build passed 58 steps with
the two listed misses.

29.8 Not done
=============

* The whole sign-off run of the ECO and ``make handoff`` were not run on
  these commits in the work tree, and a clean clone's CI and build are
  those of release 1.5.
* ``eco1-base-check`` hashes the DEF, not the database that the layout
  script reads, and its check of the DEF's age covers this only in part.
  Its self-tests name particular nets and cells, and fail loudly if those
  change.
* The README's rows of scan and bench, and its account of the commits
  after ``327e124``, do not yet mention the base comparison of the scan
  check or the wrong designs of bit 7 and their listed miss.
* The 48 s of the work build can't be checked again, since that build is
  not kept.
* The clear of bit 7 without byte strobe 0 stays uncaught until a bench
  run writes ``ERRORS`` without that strobe.
