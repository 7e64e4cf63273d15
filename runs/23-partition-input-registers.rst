.. ======================================================================
.. 23-partition-input-registers.rst
.. Partition input registers, term select and their runs
.. ======================================================================

======================================
23 Partition inputs at their registers
======================================

The partition's port budgets give the inside of a pin one third of the
period (2.222 ns), which holds only while every input but the clock, reset
and scan controls goes straight into a register at its pin. Release 1.1
(``d031a9f``) kept that rule. The clock gating of release 1.2 (``2027c96``)
broke it in ``rxbf_partition_control``: ``smp_valid`` fed the realign of the
next cycle, the gather selects and the channels' gather gate enables, the
per-slot controls and ``ctl_line_beams`` fed the next cycle's gather, update
and tag selects, and ``mbist_start`` fed the BIST gate's enable register.
The failing case is the top's route check of release 1.2, whose worst path
runs from the top's ``smp_valid`` to the pins of partitions 3 and 2 (run
record "Release 1.2", section 20.10).

Unless another build is named, the figures below come from a work build of
commit ``8460817`` in this worktree, taken through the ECO stage with
``make eco LEVEL=rxbf_partition``. Commit ``df72b4a`` only moves a
declaration, and its synthesized netlist is the same file byte for byte,
so the figures hold for it too.

23.1 Change
===========

Every enable and select of the partition control is now computed from the
pin registers and the slot state. The per-slot inputs are taken at the end
of slot cycle 5, so the three decisions made in that cycle for slot cycle 0
are taken wider, and no output changes:

* The gather gate stays open in every cycle outside the slots of a line,
  and a realign's cycle takes beam 0 from the registered ``smp_valid``
  through a select after the gather pick register, as in release 1.1.
* The gather of slot cycle 0 follows the slot that is ending.
* Beam 0's tag fields are taken in every slot of a line channel.

The update pick and the tags read ``line_beams_q`` in place of the pin
``ctl_line_beams``. The term gates already read ``line_beams_q``, so the two
copies of the line's beams that were read a cycle apart at a line's end are
one register now, and no assertion is needed for them. The BIST gate's
enable is the OR of the ``mbist_start`` pin register and a run register,
which equals the old enable register in every cycle. The comment at the
line buffer's output register now says that its own gate clocks it after a
read and in BIST.

Each channel's term select (``load_strobe ? load_beam_select :
update_pick``) is registered a cycle ahead in the control, from
``load_next_strobe``, ``load_next_kind`` and ``load_next_beam`` and the next
update pick (commit ``8460817``). The specification's sections 8 and 12
describe both changes.

23.2 Input register check
=========================

``scripts/check_input_registers.py`` (``make check-input-registers``)
traces every input bit of the synthesized netlist forward through logic
cells to the pins of registers, clock gates, macros and output ports. At a
register data pin it evaluates the truth table of the logic in front of the
pin, with ``test_mode`` and ``scan_en`` at 0. The bit passes if the pin's
value is the input, if the input is the data of a load-enable multiplexer
that otherwise holds the register's own output, or if the input is that
multiplexer's enable. The kit has no enable flop, so synthesis builds
these multiplexers of gates (``smp_data`` into the sample registers, with
``smp_valid`` as their enable, and the per-slot inputs loaded in slot
cycle 5). A scan flop's functional D pin is a data pin, and a scan
multiplexer passes its functional input with ``scan_en`` at 0. A clock
gate's enable and a macro's input pass only as the input itself. A clock,
reset or scan pin, an output port and any other logic fail, and so do a
netlist or library that cannot be read.

Run on the synthesized netlist of the release 1.2 build (``make
check-input-registers INPUT_NETLIST=...``), the check fails on exactly the
six inputs named above:

.. code-block:: text

   smp_valid                1       1     0     42      7  smp_valid reaches channels[0].unit.gather_enable$_DFF_PN0_/D through logic of 13 signals
   ctl_line_active          1       0     1      0     10  ctl_line_active reaches channels[0].unit.field_stage[0]$_DFF_PN0_/D through logic of more than 16 signals
   ctl_line_beams           4       4     0      0     28  ctl_line_beams[3] reaches channels[0].unit.field_stage[0]$_DFF_PN0_/D through logic of more than 16 signals
   mbist_start              1       1     0      0      1  mbist_start reaches control.bist_enable_q$_DFF_PN1_/D through logic of 3 signals
   FAIL input registers: 61 faults on 6 of 15 inputs of rxbf_partition (smp_valid, ctl_line_active, ctl_advance, ctl_zone_beams, ctl_line_beams, mbist_start)

The same check passes on the synthesized netlists of release 1.1 and of
this build, and on the routed netlist of the build of ``bcb9590``, and it
fails on the routed netlist of release 1.2 with the same 61 faults:

.. code-block:: text

   PASS input registers: every bit of 15 inputs of rxbf_partition reaches only register data pins

``make check-input-registers-selftest`` plants an AND of ``ld_valid`` and
``ld_kind[0]`` in front of ``ld_valid``'s register in a copy of the netlist,
which must fail on both inputs, and reads the netlist without the standard
cells' library, which must fail as unreadable. It passes. CI runs both
after the flow.

23.3 Setup slack
================

The README gives the cause of release 1.2's lost setup slack (+0.589 to
+0.347 ns) as the stage 2 load registers launching from their own gate.
The sign-off report of release 1.2 does not bear that out. Its worst path
starts at ``control.load2_valid``, which is on the ungated clock:

.. code-block:: text

   Startpoint: control.load2_valid$_DFF_PN0_
   Endpoint: channels[1].unit.generator.terms[2].q_next[27]$_DFFE_PN0P_
                       0.0471    0.0032    1.5688 ^ control.load2_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3    9.9349    0.0910    0.3522    1.9209 ^ control.load2_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        6   34.6719    0.1864    0.2684    3.2878 v rebuffer5413/X (sg13g2_buf_1)
        1    5.7422    0.1462    0.2173    3.5051 ^ _44055_/Y (sg13g2_a22oi_1)
                       0.1069    0.0001    7.2366 v channels[1].unit.generator.terms[2].q_next[27]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           0.3472   slack (MET)

The path runs through the decode of the channel's load strobe and kind,
the fan-out of the term select to the pick gates (``_44055_``) and the
Q + DQ adders. The same path was timed on the sign-off layouts of both
releases. Its launch clock arrives later than its capture clock by about
the same amount in both (0.168 ns in release 1.1, 0.149 ns in release 1.2),
and the stage 2 gate is on neither clock. From the launch register's output
the data path took 4.928 ns in release 1.1 and 5.316 ns in release 1.2. The
decode and the select's fan-out took 1.31 and 1.58 ns of it, and the adders
after the pick 3.62 and 3.73 ns. The loss is therefore in the decode and
its fan-out as placed in the gated partition, not in the clock. The power
recovery record's ``load2_beam`` starts the same kind of path, through the
beam decode of the load word, in the build of its step 4, where the stage 2
gate does clock the launch register.

Registering the term select takes the decode off the path. The figures
below were timed again in OpenROAD from each run's sign-off layout and slow
parasitics with the functional constraints, and their worst figure equals
that run's own setup slack. The columns are release 1.1, release 1.2 and
the sign-off slack check (``--only slack``) on this build.

=====================================  ===========  ===========  ===========
Setup slack at the slow corner (ns)    ``d031a9f``  ``2027c96``  ``8460817``
=====================================  ===========  ===========  ===========
worst path                             +0.589       +0.347       +0.572
into Q + DQ (``terms.q_next``)         +0.660       +0.347       +0.693
into the gather margin                 +0.589       +0.403       +0.572
into the square term                   +0.701       +0.495       +0.719
hold, fast corner                      +0.046       +0.064       +0.059
=====================================  ===========  ===========  ===========

The worst path of this build is release 1.1's again, from the registered
``smp_valid`` through the realign select to the gather margin:

.. code-block:: text

   Startpoint: control.smp_valid_q$_DFF_PN0_
   Endpoint: channels[2].unit.generator.gather_margin[3]$_DFF_PN0_
                       0.0662    0.0044    1.9253 ^ control.smp_valid_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
        5   26.6726    0.1254    0.4388    2.3641 ^ control.smp_valid_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
                       0.1517    0.0003    7.2574 ^ channels[2].unit.generator.gather_margin[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           0.5716   slack (MET)

To judge the term select on its own, the input register change alone
(commit ``bcb9590``) was built too, in a second build folder. The ECO stage
times both layouts on its own extraction:

==============================  =================================  =================================
ECO stage, before repair (ns)   ``bcb9590``, inputs only           ``8460817``, with term select
==============================  =================================  =================================
worst setup                     +0.491                             +0.533
into Q + DQ                     +0.491 (from ``load2_channel``)    +0.623 (from ``term_pick_q``)
into the gather margin          +0.563                             +0.534
hold                            +0.039                             +0.046
==============================  =================================  =================================

The term select helps setup by 0.13 ns on its own path and 0.04 ns on the
worst path, so it is kept. Release 1.2's build gave +0.277 ns on the same
stage. Neither layout needed a repair.

The input paths inside the partition, against the budget of 4.444 ns
outside, have more slack too (sign-off layouts, slow corner):

===================  =========================  =========================
Input                Release 1.2 (ns)           ``8460817`` (ns)
===================  =========================  =========================
``smp_valid``        +0.447                     +0.684
``ctl_line_active``  +0.429                     +0.956
``ctl_advance``      +0.611                     +0.930
``ctl_zone_beams``   +0.435                     +0.838
``ctl_line_beams``   +0.475                     +0.774
``mbist_start``      +0.729                     +1.030
``ld_valid``         +1.043                     +0.960
===================  =========================  =========================

The slow timing view that ``make abstract`` wrote from this build gives
``smp_valid`` a setup of -0.556 ns at the smallest slews, against +0.054 ns
in release 1.2's view, and ``ctl_line_active`` -0.799 against +0.055 ns.
About 0.2 ns of that is the later clock of this build, which moves
``ld_valid`` from -0.577 to -0.788 ns. The top was not built again, so its
route check on the ``smp_valid`` paths was not repeated.

23.4 Power
==========

The power is a partition-level estimate: the sign-off power check
(``--only power``) on this build's final layout, with its own bench's
full-load run and with copy 1's half-aperture run of the top's bench,
against the same runs of release 1.2's build.

=======================================  ===============  ===============  ========
Power of one partition (mW)              Release 1.2      ``8460817``      Change
=======================================  ===============  ===============  ========
full load, own bench                     29.332           29.885           +0.553
half aperture, copy 1                    12.700           12.804           +0.104
the term select's 12 registers, full     0                0.104            +0.104
the term select's 12 registers, half     0                0.078            +0.078
clock buffers, full                      5.269            5.718            +0.449
clock buffers, half                      3.472            3.515            +0.044
the partition's 73 gates, full           0.375            0.368            -0.007
the partition's 73 gates, half           0.278            0.273            -0.005
=======================================  ===============  ===============  ========

The term select's registers are on the ungated clock and cost 0.104 mW at
full load and 0.078 mW at half aperture. The wider enables of section 23.1
cost nothing that the windows show, because both workloads use beam 0 and
their windows lie inside the line. The rest of the change at full load is
in the clock buffers, whose count varies from build to build (1,123 in
release 1.2, 1,212 in this build and 929 in the build of ``bcb9590``), so
it is not a cost of the RTL. The idle workload was not run, because the
root gates keep the partitions' clocks off between lines. The chip's power
and ratios (``make power-workloads``, ``make power-table``) need layouts of
both levels and were not run.

Synthesis gives 33,171 cells and 4,541 registers, against 33,137 and 4,517
in release 1.2: the 12 term select bits, and 12 window bits of channel 0
that synthesis of release 1.2 removed as unread. The layout holds 595,330
um2 of cells, against 591,291 (flow reports, without the SRAMs).

23.5 Verification
=================

The runs below were made on commit ``8460817`` and its work build.

=====================================================================  ==============================================
Run                                                                    Result
=====================================================================  ==============================================
``signoff run signoff/rxbf_partition.toml --only design,bench,equiv``  PARTIAL, design, bench (12 of 12) and equiv
                                                                       (6 of 6) passed
``signoff run signoff/rxbf_top.toml --only design,bench``              PARTIAL, design and bench (16 of 16) passed,
                                                                       667 beam samples per 1,000 cycles, latency 3
``signoff run signoff/rxbf_partition.toml --only slack``               passed, setup +0.572 ns, hold +0.059 ns
``signoff lock``                                                       LOCK PASS
``make partition-cases-check``                                         9 cases equal a fresh generation
``make x-check-rtl``                                                   every control output known after reset
``make reset-random``                                                  12 runs passed
``make check-input-registers`` and its self-test                       passed, and failed on release 1.2's netlist
``make mutant-proof-top_28_fetch_last``, ``-selftest_fetch_first``     equivalent and different, as expected
``make mutant-formal-partition_106_test_enable``,                      equivalent and different, as expected
``-selftest_test_enable``
=====================================================================  ==============================================

``make phase-check`` and its self-test (commit ``1b557ee``) passed as well,
and the phase check also passes on release 1.2's RTL (section 23.6).

No mutant proof has ``rxbf_partition_control`` as its module. The four
proofs above are those of the two changed modules below it, the generator
and the channel. The channel's harness
(``tests/cases/mutant_proofs/channel_harness.sv``) takes the channel's new
input ``term_pick``. The partition bench and the top bench both passed on
the input register change alone as well.

23.6 Mutants and the slot phase
===============================

The partition's mutants were run on ``8460817`` (``signoff run
signoff/rxbf_partition.toml --only coverage,mutants``), with the partition's
own bench alone:

=========================  ========================  ========================
Figure                     Release 1.2               ``8460817``
=========================  ========================  ========================
mutants, all               28 of 30 (93.3%)          27 of 30 (90.0%), bar 85%
mutants, control           16 of 20 (80%)            15 of 20 (75%), bar 70%
lines, branches            99.6%, 97.7%              99.6%, 97.6%
=========================  ========================  ========================

The draw follows the RTL, so it changed. Two survivors are in the new
logic:

.. code-block:: text

   survivor 28 (all): rtl/rxbf_partition_control.v:407: bit 0 of 'slot_beams_q[3:1] & {3{slot_advance_q}}' inverted in ...
   survivor 96 (control): rtl/rxbf_partition_control.v:400: '~slot_active_q' stuck at 0 in '~slot_active_q | |gather_want', ...

Survivor 28 takes beam 1's tag fields in slots in which it carries no flag,
and leaves them out only where beam 1 is in an advancing zone but not in
the line. The sequencer sends every zone's beams in ``ctl_line_beams``, so
no pin sees it. Survivor 96 closes the gather gate outside a line in the
cycles that gather no beam by the free-running schedule, so a realign in
such a cycle gathers nothing. The locked benches start every line in the
phase that the last pulses left, in which the realign's cycle is a
scheduled gather of beam 0.

``make phase-check`` therefore plays the cases ``workload``, ``zones`` and
``held`` on seven copies of the partition. Six copies take one extra
sample pulse 18 to 23 cycles ahead of each line, so that between them they
meet every line start in each of the six slot phases, and every output of
every copy must equal that of the copy that plays the case as it stands.
It passes on this RTL and on release 1.2's, 4 line starts a case, and its
self-test, a realign ignored in slot cycle 2, fails with 12,868
mismatches. Survivor 96 passes it as well, so in these cases the gather of
a realign's cycle reaches no output. It feeds only the first slot's G
stage, which advances no term, because a start delay must be at least
three slots. Neither survivor has a proof. Both bars are met, and both benches are
locked, so no bench run was added.

23.7 Not run
============

The netlist half of ``make x-check``, the scan shift, flat timing and the
chip's power need the top's layout, which was not built. The top's route
check was not run again. No whole sign-off run was made, so the partition's
DRC, LVS, IR drop and gate-level bench were not judged on this RTL, and
the top's mutants, whose draw covers the partition's RTL, were not run. The
partition's whole-run figures in ``runs/signoff.csv`` remain those of
release 1.2.

23.8 Load enables on release 1.3
================================

The check of section 23.2 took an input as a load enable when one of its
values held the register, whatever the other value loaded. The fault of
release 1.2, in the form ``(smp_valid & ctl_line_active) ? new : Q``,
therefore passed on both inputs. The check now finds the cases in which
the register holds, those in which the pin equals the register's output
at both values of that output, and takes an input as the enable only
where these cases are exactly those of the input's inactive value. Any
other enable fails, and the signals on which its hold depends are named
(commit ``9b4e88c``).

The self-test adds a copy in which a multiplexer on ``ctl_line_active``
holds ``channels[1].unit.sample[0]`` in front of its ``smp_valid`` load
multiplexer (commit ``2fb7eb6``). The check before the change passed
that copy. It now fails on both inputs:

.. code-block:: text

   fault smp_valid reaches channels[1].unit.sample[0]$_DFFE_PN0P_/D through a load enable of 2 signals (ctl_line_active, smp_valid)
   fault ctl_line_active reaches channels[1].unit.sample[0]$_DFFE_PN0P_/D through a load enable of 2 signals (ctl_line_active, smp_valid)
   FAIL input registers: 2 faults on 2 of 15 inputs of rxbf_partition (smp_valid, ctl_line_active)

The check was run on the partition netlists of the release 1.3 build
(commit ``c70147c``), with ``make check-input-registers
INPUT_NETLIST=...``, and the self-test on its synthesized netlist. The
results are listed below.

========================================  =====================================================
Netlist of release 1.3                    Result
========================================  =====================================================
synthesized (``synth/rxbf_partition.v``)  PASS, 15 inputs, 42 enables of ``smp_valid``
routed sign-off (``layout/final.v``)      PASS, 15 inputs, 42 enables of ``smp_valid``
self-test on the synthesized netlist      PASS, both gated copies and the unreadable one failed
========================================  =====================================================

No input of release 1.3 fails the stricter rule, so no input is listed
as a miss for the next RTL change.
