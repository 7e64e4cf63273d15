.. ======================================================================
.. 15-mutant-proofs.rst
.. Proofs of the top's remaining mutant survivors
.. ======================================================================

===========================================
15 Proofs of the remaining mutant survivors
===========================================

15.1 Survivors
==============

The top's mutants check leaves five survivors of the draw over all
modules. Survivors 5, 14, 27 and 28 change no output under any input from
a start of zeros. Survivor 20 (``sequencer.smp_valid_in`` without reset)
changes ``late_arm`` after a core reset shorter than the specification's
minimum (section 15.3), so the sign-off command is right to keep it. It is
a survivor of the kind that the bar allows for: with the other four
replaced, 29 of 30 would be caught against the bar of 26. Three survivors
were proved equal to the RTL in their own module by the equivalence
checker (record "Release 1.0", section 13.4). Survivor 27, the lost reset
of ``mbist.element``, was proved there at the macro pins through a wrapper
that ANDs every BIST output with ``bist_en``, which is a stand-in for the
model's BIST multiplexer and not the model itself. Survivors 14
(``fir.weight0``) and 20 (``sequencer.smp_valid_in``) were not proved.

``make mutant-proofs`` now also runs two SymbiYosys proofs, for survivors
14 and 27, and a bounded check for survivor 20, which is not a proof. Each
has a self-test mutant that must be found different. Every proof and check
is made on a miter of a renamed copy of the RTL module (``_golden``) and
the mutated copy (``_mutant``), which ``scripts/mutant_proofs.py`` writes.
A lost reset keeps the register's next-state logic, as the mutant has it.
The miters are in ``tests/cases/mutant_proofs``. SymbiYosys 0.68 was run
with Yosys 0.69, Yices 2.7.0 and Z3 4.13.3, one engine a proof.

15.2 FIR weight without reset
=============================

In reset mode the equivalence checker gave no answer on this survivor
within 20 minutes. Run on the same job to list what stays open, it proves
most of the goals and leaves the products, which need a relation that
names alone do not give. The checker takes such a relation as hints, but
the pages that describe their form are not installed on this machine
(tool notes, section 3), so the invariant could not be given to it.
SymbiYosys stands in for this step.

``tap0`` and ``weight0`` share one reset and one load, so after a reset
the mutant's ``weight0`` only ever meets a zero ``tap0`` until the first
load sets both. The miter asserts the outputs equal together with the
invariant that makes them inductive: every other register of the two
copies is equal, and ``tap0`` is zero or ``weight0`` is the RTL's. Both
copies start in reset. k-induction at depth 2 passes. Yices gave no answer
in 10 minutes on the induction step, which compares the products, and Z3
proves it in 18 s to 142 s from run to run.

Two self-tests load ``weight0`` with bit 0 of ``coefficient0`` inverted.
The first (``selftest_fir_weight0``) uses the proof's miter and fails at
step 2 on the invariant, two steps before the change can reach the
result, so it never shows the output assertion firing. The second
(``selftest_fir_output``) reads the miter with ``OUTPUT_ONLY``, which
leaves only the result's assertion (``result_equal``), and runs a bounded
check of 8 cycles. The target requires that it fails at that assertion.
Its counterexample, read from the trace, is given below.

=====  =========================================================================
Step   Miter
=====  =========================================================================
0      both copies in reset, ``load`` at 1
1      reset released, a load
2      ``tap0`` 7,680 in both, ``weight0`` 23 in the RTL and 22 in the mutant
3      ``product0`` differs by 7,680, one ``tap0``
4      ``result`` 333 in the RTL and 303 in the mutant, ``result_equal`` fails
=====  =========================================================================

15.3 Line start detection without reset
=======================================

``smp_valid_in`` only feeds the quiet-cycle count of the line start. After
a core reset the mutant holds the ``smp_valid`` of the last edge in reset,
so its count can lag the RTL's by one cycle, and only for the first seven
cycles after the release. Because a reset leaves no line loaded, a start
in that window matters only in state LOAD or with an arm pending, which
needs an arm through the AXI port.

The check reads ``rxbf_top`` itself, with the AXI slave, the registers, the
reset synchronizers and the release registers as they are. The partitions,
memory banks, BIST, beam sum, cascade and clock gates are cut points whose
outputs are free in every cycle, which covers whatever they return. The
top's ``rxbf_sequencer`` is a pair of the two copies with shared inputs.
The RTL's copy drives the top, and every output of the mutant's copy is
asserted equal to it. Eight cycles after each release the pair also
asserts that ``smp_valid_in`` and the quiet count of both are equal. The
rest of the sequencer reads these two only through the line start, which
in that window can act on nothing but ``late_arm``, an output. The two
sequencers therefore hold the same state from then on, and the bound
covers every cycle in which they can differ.

The check ``top_20_smp_valid_in`` is bounded, not a proof. Its harness
runs 60 steps of half a ``clk`` period, with ``s_axi_aclk`` rising on
every second ``clk`` edge. It opens with a core reset of four ``clk``
periods from any state of the AXI slave, and then leaves both resets free,
with every pulse at least as long as the specification's minimum (four
``clk`` or two ``s_axi_aclk`` periods). The AXI inputs and ``smp_valid``
are free. ``test_mode`` and ``scan_en`` are held at 0, because shift mode
is the only mode with ``test_mode`` at 1. The check passes in 14 s. A copy
of the harness with an assertion that fails at step 59 failed there, so
the assumptions leave the whole window open.

The self-test mutant starts a line after five quiet cycles instead of six.
Its difference was found at step 33 on the outputs' assertion
(``outputs_equal``), ten cycles after the core's release, where an arm
written through the AXI port meets a line start in state LOAD. The bound
therefore holds an arm that reaches the sequencer.

A variant of the harness with ``test_mode`` at 1 and a core pulse shorter
than one ``clk`` period found the sequence outside the specification that
shows the mutant. It was run once in the build folder and is not a test.
With E0 the ``clk`` edge inside the pulse and E1, E2, and so on the edges
after it:

* Both domains are out of reset and idle, in test mode (``test_mode`` 1,
  ``scan_en`` 0). ``smp_valid`` is 1 before E0.
* ``rst_n`` is low for half a ``clk`` period around E0, which is not an
  ``s_axi_aclk`` edge. Through the scan bypass this clears the sequencer
  and the registers at once, without the three edges of the
  synchronizer, and the AXI slave is not reset. The mutant's
  ``smp_valid_in`` takes the 1 at E0.
* A write of 1 (``s_axi_wstrb`` 0x1) to the arm register (0x0C) is
  accepted at E1. ``arm`` reaches the sequencer at E5, and it enters LOAD
  at E6.
* ``smp_valid`` is 0 from E1 to E5 and 1 before E6.
* The RTL counts six quiet cycles from the pulse, sees a line start at E6
  in state LOAD and raises ``late_arm`` at E7. The mutant counts five and
  leaves ``late_arm`` low.

Within the specification the core leaves reset three edges after
``rst_n`` rises, and the AXI slave answers no command before the third
``s_axi_aclk`` edge after the release, so no arm reaches the sequencer in
the seven cycles.

The sign-off command's proof starts from zeros and takes any input, a
reset pulse of any length and test mode among them, so this sequence is
within its reach and the survivor stands. The specification's minimum
reset length keeps the sequence out of use, not the logic.

15.4 BIST element without reset
===============================

While the BIST is idle, the mutant's ``element`` sets ``bist_addr`` and
``bist_din`` at the module's outputs. These differ from the RTL's, so the
survivor holds at no scope that ends at the module's pins. The kit's SRAM
model takes every BIST pin but ``A_BIST_EN`` through a multiplexer on
``A_BIST_EN``, and its array and output register see nothing else.

The new proof reads the kit's 256x32 model where the PDK keeps it
(``RM_IHPSG13_1P_256x32_c2_bm_bist.v`` and the behavioural core, with
``FUNCTIONAL`` defined), and neither file is copied. Each side is the BIST
controller of a partition with three ``rxbf_sram_256x32`` macros, whose
functional pins and read data are free and shared, flattened so that the
six multiplexed signals inside each model can be compared. The miter
asserts ``done``, ``fail`` and the multiplexed address, data, mask and
enables of every model equal. The invariant asserts every BIST register
equal, but ``element`` only while the controller is busy or active, and
the expected words only while their check is valid. k-induction at depth
2 passes in 1 s.

The proof holds at the multiplexed signals inside the model, ahead of its
array and output register, and not at ``A_DOUT``. The two arrays are not
compared, because their contents are free in each copy and not the same.
Equal contents give equal reads, since the array is written and read
only through these signals. The earlier proof with the AND wrapper stays
in ``make mutant-proofs``.

The self-test mutant starts a BIST run at March element 1. It is found
different at step 2 on the multiplexed write and read enables of all three
models, and at the same step on the invariant of ``element``.

15.5 Results
============

The results of ``make mutant-proofs`` at four threads, from an empty
build folder in a worktree of the commit that added the output
self-test, are given below. The whole target, with the checker's four
proofs, took 1 min 20 s, and 3 min 10 s in a run just before it, where
the FIR proof took 142 s. The target prints the failing assertion and
step of each self-test, and a bounded check says so in its line.

.. code-block:: text

   PASS mutant proof top_14_fir_weight0: equivalent, as expected, 18 s
   PASS mutant bounded check top_20_smp_valid_in: no difference in 30 clk cycles, as expected, 15 s
   PASS mutant proof top_27_mbist_model: equivalent, as expected, 1 s
   failed assertion fir_weight0_miter._witness_.check_assert_..._fir_weight0_miter_sv_101_289 ... step 2
   PASS mutant proof selftest_fir_weight0: different, as expected, 1 s
   failed assertion fir_weight0_miter.result_equal at .../fir_weight0_miter.sv:95.9-95.62 step 4
   PASS mutant bounded check selftest_fir_output: different at result_equal, as expected, 1 s
   failed assertion sequencer_reset_harness.top.u_sequencer.outputs_equal at .../sequencer_pair.sv:249.9-249.65 step 33
   PASS mutant bounded check selftest_smp_valid_quiet: different at outputs_equal, as expected, 7 s
   failed assertion mbist_macros_miter._witness_.check_assert_..._mbist_macros_miter_sv_201_1154 ... step 2
   PASS mutant proof selftest_mbist_model: different, as expected, 1 s

Line 101 of the FIR miter is the invariant on ``tap0`` and ``weight0``.
The BIST miter failed at step 2 on lines 201, 202, 207, 208, 213 and 214,
the write and read enables of the three models, and on line 220, the
invariant of ``element``. The target checks a named assertion: the first
FIR self-test, run once with ``result_equal`` named, failed it
("elsewhere, expected different at result_equal").

The table gives each survivor with its proof, the scope at which it holds
and its time.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Scope
     - Verdict
     - Time
   * - 14, ``fir.weight0`` without reset
     - k-induction with the tap invariant, depth 2, Z3
     - ``rxbf_fir`` outputs, from reset
     - equal
     - 18 to 142 s
   * - 20, ``sequencer.smp_valid_in`` without reset
     - bounded check, not a proof, of 30 ``clk`` cycles from every core
       reset of minimum length, Yices
     - outputs of the sequencer inside ``rxbf_top``, with the AXI slave
       and registers, in functional mode
     - no difference within the bound, and different after a shorter
       reset (section 15.3)
     - 15 s
   * - 27, ``mbist.element`` without reset
     - k-induction with the BIST invariant, depth 2, Yices
     - ``done``, ``fail`` and the multiplexed pins inside the kit's SRAM
       model, ahead of its array
     - equal, and different at the module's BIST outputs
     - 1 s
   * - self-tests (real changes)
     - the same proofs and check, and a bounded check of the FIR result
       alone
     - the same scopes
     - different, as expected, the FIR output test at ``result_equal``
     - 1 to 7 s

15.6 What was not checked
=========================

The FIR self-test with the proof's miter fails first on its invariant,
two steps before the change reaches the result, and only the output-only
self-test shows the result's assertion firing. The BIST self-test fails
at step 2 on the multiplexed enables and the invariant together. The
sequencer check is bounded and is not a proof. Within the specification
its completeness rests on the convergence assertion and the argument in
section 15.3, not on an induction. It covers functional mode
alone. The AXI inputs follow no protocol rule in it, which only widens
what is checked. No proof compares the arrays or ``A_DOUT`` of the SRAM
models. The equivalence checker was not given the FIR invariant.

15.7 Partition survivors of release 1.2
=======================================

The clock gates of release 1.2 split each stage tag of a channel into
flags, which the channel clock moves in every cycle, and gated fields.
The partition's mutants check (``signoff run signoff/rxbf_partition.toml
--only mutants -j 4``) on the gated RTL of commit 93c5f78 left six
survivors. After the merge of the gated BIST clock (commit 2d108a6) the
same check at commit eb7f6f8 catches survivor 92, and the run of
``--only design,bench,coverage,mutants`` on the proof of commit 658a2f0
gives the same figures with design, bench and coverage passed. The
figures of both runs are given below.

=====================  ==========================  ==========================
Figure                 Commit 93c5f78              Commits eb7f6f8, 658a2f0
=====================  ==========================  ==========================
all modules, caught    28 of 30 (93.3%, bar 26)    28 of 30 (93.3%, bar 26)
all, survivors         5, 16                       5, 16
control, caught        16 of 20 (80%, bar 14)      17 of 20 (85%, bar 14)
control, survivors     92, 95, 99, 106             95, 99, 106
=====================  ==========================  ==========================

The table gives each survivor with what was found and how it is
answered.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Finding
     - Answer
   * - 5
     - ``bist_wen`` of the BIST controller inverted
     - no pin sequence shows it with fault-free SRAM models
     - none, a weakness of the bench (below)
   * - 16, 95, 99
     - ``flag_f1``, ``flag_f3`` or ``flag_f2`` of a channel without reset
     - no difference at the pins in the bench nor in 121 reset pulses
       shorter than a cycle
     - proofs ``partition_16_flag_f1``, ``partition_95_flag_f3`` and
       ``partition_99_flag_f2`` (section 15.13)
   * - 92
     - ``mbist.busy`` without reset
     - ``mbist_done`` after a reset, once the BIST clock is gated
     - caught by ``test=held`` from commit eb7f6f8 on
   * - 106
     - ``test_enable`` of a channel without reset
     - differs only while ``rst_n`` is low, before its first ``clk`` edge
     - proof ``partition_106_test_enable``

Survivor 5 drops every March write of the BIST, while each read also
writes the expected word. The kit's SRAM model writes through to its
output when write and read enable are both set, so every read returns
the expected word and a run passes with fault-free models in both
copies. The arrays differ only inside a run or after a reset that cancels
one, and no line reads a word that it has not written (the reference
model raises an error on such a read). The mutant is real, because a BIST
that writes before each read can no longer find a stuck cell. A copy of
the partition's bench that flips one bit of every array between the
write of element 0 and the read of element 1 found it (``mbist_fail``
000 against 111 of the RTL), run once in the build folder. The sign-off
design check does not accept a bench that reaches inside the design
(``fail bench/inside``, from a ``bind`` into the kit's model), so that
check is not part of the bench, and the survivor stays a weakness of it.

Survivors 16, 95 and 99 keep a compute flag through a reset, because the
channel gate is closed while ``rst_n`` is low. The extra flag then moves
ahead of every flag of the RTL, at least four positions in front, and
each stage that it clocks holds the zero of the reset, so it adds zero to
the partial sum. A copy of the bench applied a pulse of 1 ns between two
``clk`` edges at 121 points of a line (cycles 100 to 460 in steps of 3),
followed by a second line, and found no difference at the pins for any of
the three. A proof was tried on the channel miter of section 15.8 with
this invariant (extra flag at most one, no flag of the RTL within three
positions of it, zero data in every stage from one before it on, and the
extra stage enables that follow it). Its induction step gave no answer
within 600 s to 900 s with Yices and Z3 at depths of two to four half
periods, nor did ABC's PDR within 600 s, because both copies of the four
FIR products and the apodization product must be compared. The three
survivors were therefore not proved here. Section 15.13 proves them on a
miter whose two sides share one set of multipliers.

Survivor 92 holds ``busy`` through a reset, because the BIST gate of
commit 2d108a6 closes while ``rst_n`` is low. The controller then ends
the stale run and raises ``mbist_done`` after the release, which the
bench's runs see from the random start state of their simulator. On the
RTL of commit 93c5f78 the BIST clock ran through a reset, and ``busy``
differed only in a pulse without a ``clk`` edge: a 1 ns pulse in a BIST
run made the mutant raise ``mbist_done`` one cycle after it, which the
specification's minimum reset rules out.

15.8 Channel miter
==================

``partition_106_test_enable`` is a SymbiYosys proof on a miter of
``rxbf_channel`` and its mutated copy, which ``scripts/mutant_proofs.py``
builds from the miter command. Both copies are flattened with the kit's
clock gate replaced by a latch and AND model
(``tests/cases/mutant_proofs/clock_gate_model.v``), and one step is half
a ``clk`` period. The SRAM macro, the generator, the beam window, the FIR
and the apodization are cut, and each of their outputs is a free input
that both copies share. Every other register and gate latch is compared
in every step, and the harness (``channel_harness.sv``) checks
``test_enable``, its gate latch and ``test_clk``. ``scan_en`` is 0, and
every ``rst_n`` pulse holds three rising ``clk`` edges, as the
specification requires.

``test_enable`` reaches only the test stage of the generator, and every
register on ``test_clk`` is reset by ``rst_n``, so the proof compares
``test_clk`` whenever ``rst_n`` is high. The mutant's ``test_enable``
and latch may differ only while ``rst_n`` is low and before its first
``clk`` edge. k-induction at depth 4 passes in 1 s. The self-test
``selftest_test_enable`` drops ``line_channel`` from ``test_enable`` and
leaves only the ``test_clk`` assertion, and its bounded check of six
cycles fails there at step 11.

A reset pulse without a ``clk`` edge lets the mutant's test stage take
one more edge after the release. In the bench copy of section 15.7 such
pulses at 181 points of a line (cycles 100 to 460 in steps of 2) changed
no output.

The results of ``make mutant-proofs`` at commit 658a2f0 are given below.
The target stops at ``top_14_fir_weight0``, which gives no answer within
its budget on the FIR with stage clocks (run record "Power recovery",
section 19.4), so the entries after it were run with ``make -k`` on their
own targets.

.. code-block:: text

   PASS mutant proof top_28_fetch_last: equivalent, as expected
   PASS mutant proof top_5_zone_beams: equivalent, as expected
   PASS mutant proof top_27_mbist_element: equivalent, as expected
   PASS mutant proof selftest_fetch_first: different, as expected
   FAIL mutant proof top_14_fir_weight0: open, expected equivalent, 601 s
   PASS mutant bounded check top_20_smp_valid_in: no difference in 30 clk cycles, as expected, 15 s
   PASS mutant proof top_27_mbist_model: equivalent, as expected, 2 s
   PASS mutant proof partition_106_test_enable: equivalent, as expected, 1 s
   PASS mutant proof selftest_fir_weight0: different, as expected, 1 s
   PASS mutant bounded check selftest_fir_output: different at result_equal, as expected, 1 s
   PASS mutant bounded check selftest_smp_valid_quiet: different at outputs_equal, as expected, 7 s
   PASS mutant proof selftest_mbist_model: different, as expected, 1 s
   failed assertion channel_harness.test_clock_equal at .../channel_harness.sv:152.13-152.74 step 11
   PASS mutant bounded check selftest_test_enable: different at test_clock_equal, as expected, 2 s

15.9 What was not checked
=========================

Survivors 5, 16, 95 and 99 are neither caught nor proved. The bench
has no memory fault, so ``mbist_fail`` is never seen at 1. The channel
proof rests on the cut submodules, whose inputs are registers and pins
that the miter compares, and on the asynchronous reset of every
register on ``test_clk`` (``rtl/rxbf_delay_generator.v``, the test stage),
which the proof does not check. The pulse sweeps and the fault
injection ran once on the mutated netlists of the check and are not
tests.

15.10 Test gate held open
=========================

Survivor 25 of the top's draw holds ``test_enable`` of
``u_partition3.channels[0].unit`` at 1, so the generator's test stage is
clocked in every cycle. That stage reads only the gather registers and
``word_limit``. In a channel of the line every beam that reaches G was
gathered two cycles and tested one cycle before, and ``word_limit``
changes only at the end of slot cycle 3, so in every G cycle both copies
hold the same test-stage word.

The difference arises in a channel outside the line (its bit of
``ctl_line_channels`` at 0). Its gather registers keep the last beam of an
earlier line, and the RTL's test stage keeps the word computed then
against the ``word_limit`` of 0x3FFF between lines. The mutant computes it
again against the ``word_limit`` of the running line. ``read_request`` and
``fetch_shift`` are gated by the slot and the line's beams, not by
``line_channel``. They therefore differ in a G cycle once the needed word
is complete, and a weight load into that channel opens its channel clock
for that cycle. The interface specification (section 4) allows weight
loads into a channel outside the line in any cycle of the line.

A directed run of ``rxbf_partition`` was made with the simulator on the
RTL of commit 303f3ea and on a copy with the test gate's enable tied to 1
in every channel. It was run once in the build folder and is not a test.
Its pins are given below, by the cycle at the pin.

===========  ================================================================
Cycles       Pins
===========  ================================================================
0 to 4       ``rst_n`` low
10 to 13     U of 40 loaded into beams 0 to 3 of channel 0 (kind 2)
30           ``ctl_line_channels`` 111, ``ctl_line_beams`` and
             ``ctl_zone_beams`` 0001
40 to 53     line 1 of two slots without an advance, ``smp_valid`` every
             sixth cycle from 40, ``ctl_line_start`` at 42
80           ``ctl_line_channels`` 110
100 to 221   line 2 of 20 slots without an advance, ``smp_valid`` every
             sixth cycle from 100, ``ctl_line_start`` at 102
130 to 199   a weight word for half 0 of channel 0 in every cycle
240          ``ctl_line_channels`` 111
260 to 405   line 3 of 24 slots, ``ctl_advance`` from cycle 282
===========  ================================================================

``ctl_slot_error`` stays 0 in both runs. Channel 0 reads its SRAM 12 times
in line 2 in the mutant (cycles 134 to 200, one in slot cycle 0 of each
slot with a weight word) and never in the RTL. The lines below show the
first difference, with ``read_data`` of channel 0, the line buffer's
``read_enable`` and the A, M and W flags.

.. code-block:: text

   RTL     134 rd 00000000 req 0 ad 01 fl 000
   mutant  134 rd 00000000 req 1 ad 01 fl 0c0
   RTL     136 rd 00000000 req 0 ad 01 fl 000
   mutant  136 rd xxxx0784 req 0 ad 01 fl 003

The unknown half is a word that the line has not written yet.

The table gives the signals of channel 0 that differ and the cycles in
which they do.

========================  ===================  ================================
Signal                    Cycles that differ   Cleared by
========================  ===================  ================================
A, M and W flags          134 to 202           a load edge outside a G cycle
line buffer address       140 to 262           the next write
``read_data``             136 to 283           the first read of line 3
``psum_*``                none                 no word is valid in this run
========================  ===================  ================================

The mutant therefore shows at an output of ``rxbf_channel``
(``read_data``, the line buffer's DOUT register) under pins that the
specification allows, and no proof of equality at the channel's outputs
can be made. ``scripts/mutant_proofs.py`` has no entry for it.
``read_data`` leaves the channel only to the BIST controller, which
compares it two cycles after each of its own reads, and a window shift
takes it only with the read flag of its own G cycle. No partition output
was seen to change: the nine runs of the partition's bench with the
mutant in all three channels gave the same ``read_data``, line buffer
requests, flags and ``psum_*`` as the RTL in every cycle. The extra reads
enable the SRAM of a channel outside the line, against the requirement
that each SRAM is enabled only in its access slots, and their power was
not measured.

The results of ``make -k mutant-proofs`` at commit 303f3ea are given
below.

.. code-block:: text

   PASS mutant proof top_28_fetch_last: equivalent, as expected
   PASS mutant proof top_5_zone_beams: equivalent, as expected
   PASS mutant proof gate_control: equivalent, as expected
   PASS mutant proof top_101_entry_pointer: equivalent, as expected
   PASS mutant proof top_27_mbist_element: equivalent, as expected
   PASS mutant proof selftest_fetch_first: different, as expected
   FAIL mutant proof top_14_fir_weight0: open, expected equivalent, 602 s
   PASS mutant bounded check top_20_smp_valid_in: no difference in 30 clk cycles, as expected, 16 s
   PASS mutant proof top_27_mbist_model: equivalent, as expected, 1 s
   PASS mutant proof partition_106_test_enable: equivalent, as expected, 1 s
   PASS mutant proof selftest_fir_weight0: different, as expected, 0 s
   PASS mutant bounded check selftest_fir_output: different at result_equal, as expected, 1 s
   PASS mutant bounded check selftest_smp_valid_quiet: different at outputs_equal, as expected, 7 s
   PASS mutant proof selftest_mbist_model: different, as expected, 1 s
   PASS mutant bounded check selftest_test_enable: different at test_clock_equal, as expected, 2 s

The whole target took 11 min 18 s, of which the FIR proof took its full
budget. That proof stays a listed miss, and no strengthening of it was
tried in this run. Survivor 25 is neither caught nor proved, and its
effect on the partition's outputs rests on the argument above and on
simulation, not on a proof.

15.11 BIST gate open in reset
=============================

The partition's BIST gate was then opened in reset (commit ``4ab2e86``),
because the top's gate-level runs from random starts read partition 1's
BIST fail flags at their start values: a simulation whose reset net
starts low gives the controller's registers no falling reset edge, and
the closed gate gave them no clock edge either. With the gate open, every
reset of the specified length again holds a ``clk`` edge at the
controller, which is the assumption of the proof of survivor 92
(``mbist.busy`` without reset). The proof ``partition_92_mbist_busy`` and
its self-test ``selftest_mbist_busy`` were restored (commit ``a1290e9``),
and both pass as before:

.. code-block:: text

   PASS mutant proof partition_92_mbist_busy: equivalent, as expected, 1 s
   PASS mutant bounded check selftest_mbist_busy: different at outputs_equal, as expected, 1 s

The partition's whole run on the layout of commit ``22295b5`` (work
build) draws the same survivors as before the change, with 92 among them
again, since ``test=held`` no longer shows it:

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The survivors are 5 and 16 over all modules, and 92, 95, 99 and 106 in
control. Survivors 92 and 106 are proved equal by the project's own
proofs, survivor 5 is the weakness of section 15.7, and survivors 16, 95
and 99 stay undecided.

15.12 Test gate check in the extra bench
========================================

Survivor 25 (section 15.10) cannot be caught by an assertion on the SRAM
reads with the top's bench. In no run of that bench is a channel of a
clocked partition outside the line. A trace of the SRAM accesses of
``u_partition3.channels[0]`` (cycle, kind and address at each edge of
the channel clock) was taken with Verilator on the RTL and on a copy with
that test gate held open, and it was the same in all twelve runs. No
channel of the chip made an access outside the line in any run. The
trace was taken once in the build folder and is not a test. The bench and
its cases are locked, so no run can be added.

The mutant does break the gating rule of the test gate (specification,
section 8), which is open only in the cycle after an enabled gather. The
check asserts that a channel's test gate is open at a rising edge only if
its gather gate was open at the edge before. The RTL meets this from any
start state from the second falling edge on, because ``test_enable``
takes ``line_channel & gather_enable`` at every edge of the same clock.
The mutant breaks it from the first cycles of every run.

The check stands in ``tb/rxbf_gate_checks.sv``. Its monitors are bound to
the kit's clock gate cell, whose instance names are kept in the RTL, in
the netlists and in the flattened copy that the mutants check simulates,
and they read only the cell's clock and enable pins. Placed in the bench
list of the design file, the file failed the design check:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design:
        tb/rxbf_gate_checks.sv:140 bind sg13g2_slgcp_1, tb/rxbf_gate_checks.sv:145 bind rxbf_top

It therefore runs in the top's extra bench, which is the locked bench with
this file and the runs ``test=workload`` and ``test=zones``. The sign-off
command runs an extra bench in its coverage and mutants checks only, and
not at a release. ``make gate-checks`` runs both runs with the simulator
on the RTL, and ``make gate-checks-selftest`` holds the test gate of
``u_partition3.channels[0]`` open in a copy of the RTL in the build
folder. The bench alone passes on that copy, and the bench with the check
fails with one message:

.. code-block:: text

   ERROR: tb/rxbf_gate_checks.sv:111: gate check: test gate of rxbf_top_tb.dut.u_partition3.channels[0].unit open in a cycle after no gather
   PASS test gate check self-test: the held test gate passed the bench and failed the check

The sign-off command was then run on the tree of commit ``6c47e63`` (work
build of this branch, the RTL of release 1.2) with ``--only design,bench``
and then ``--only mutants``. The draw is that of release 1.2, and survivor
25 is now caught by the extra bench:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 942 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   25,all,caught,rxbf_top_tb.test=zones,rtl/rxbf_channel.v:383: u_partition3.channels[0].unit.test_enable stuck at 1

The table compares the top's mutants check of the release 1.2 build with
this run.

==============  =============================  =============================
Draw            Release 1.2 (commit 2027c96)   This run (commit 6c47e63)
==============  =============================  =============================
all             25 of 30 (83.3%), fail         26 of 30 (86.7%), pass
control         18 of 20 (90%), pass           18 of 20 (90%), pass
survivors       4, 21, 25, 27, 28              4, 21, 27, 28
==============  =============================  =============================

Nothing now fails under the pending row of the top's mutants, so it was
removed. Survivors 4, 27 and 28 stay undecided by the command and are
covered by the project's own proofs (section 15.10), and survivor 21
stays a survivor of the kind that the bar allows for. At a release the extra bench does
not count, so the release run of the top still finds 25 of 30. The
coverage check alone, with the extra bench, passed in 134 s (lines 99.6%
and branches 98.1% by the main bench alone). The gate-level check does
not run an extra bench, the check has not been run on a netlist, and no
whole run of either level was made.

15.13 Compute flags without reset
=================================

Survivors 16, 95 and 99 of the partition's draw in release 1.2 are given
below as the mutants report of the release build names them, with the
proof that now answers each.

========  ============================================================  ==========================
Survivor  Change                                                        Proof
========  ============================================================  ==========================
16        ``rtl/rxbf_channel.v:242``, ``channels[0].unit.flag_f1``      ``partition_16_flag_f1``
          is never reset
95        ``rtl/rxbf_channel.v:242``, ``channels[0].unit.flag_f3``      ``partition_95_flag_f3``
          is never reset
99        ``rtl/rxbf_channel.v:242``, ``channels[2].unit.flag_f2``      ``partition_99_flag_f2``
          is never reset
========  ============================================================  ==========================

A reset clears every compute flag but the mutated one, which keeps its
value. The mutant can therefore carry one flag that the RTL has not, and
it runs at least four positions ahead of every flag of the RTL, because
both copies take new flags only at A. Each stage that the extra flag
clocks (the FIR products, the result, the apodization product and its
output) still holds the zero of the reset and loads zero again, and the
extra ``tag_s`` gates a zero output. The taps are loaded only with a flag
of the RTL, since the extra flag never meets the tap clock.

Each proof is made on the channel miter of section 15.8, with the
generator and the beam window cut and the FIR and the apodization kept.
The earlier attempt failed on the two sides' multipliers, which the
solver had to prove equal. Here the logic of both sides reads the RTL's
copy of the FIR and apodization registers and of ``fields_f1`` and
``fields_p1``, while the mutant's own copy of each register is still
compared in every step. Up to the first step in which a compared register
differs this changes nothing, so the proof holds for the channels as
they are. The two sides then share one set of multipliers. The flags
from F1 to S, the five stage enables and the gate latches of stages 1 to
4 are read from both sides. The invariant states the following:

* The mutant holds every flag of the RTL and at most one more, at or
  after the mutated position.
* Every flag of the RTL is at least four positions behind the extra one.
* Stage enable k of either side follows a flag now at position k + 2 or
  k + 3, and each gate latch equals its enable while ``clk`` is low.
* While the extra flag is at P1 or before, the taps and products are
  zero. The result is zero while it is at P2 or before, and the
  apodization product and output while it is anywhere.

Every channel input is free, ``channel_enable`` in reset among them, so
the proofs do not rest on the channel gate being closed in reset. No
reset length is assumed, unlike the proof of survivor 106. ``scan_en`` is
0. k-induction at depth 4 (half periods) passes with Z3 in 2 s to 3 s.

Each self-test makes the mutated flag take the flag two positions before
it (``flag_f1`` from ``flags_m[2]``, ``flag_f2`` from ``flags_w[2]``,
``flag_f3`` from ``flag_f1``), so that its beam skips a stage. Its miter
compares the channel outputs alone, without shared registers, and its
bounded check of 20 cycles must fail at ``outputs_equal``. All three fail
there at step 23, where ``contribution`` is 1 in the mutant and 0 in the
RTL in the trace of ``selftest_flag_f1``. The self-test
``selftest_shared_beam`` runs the miter of ``partition_95_flag_f3`` on a
mutant whose ``fields_p1`` takes the beam with bit 0 inverted. Its
register is one that both sides read from the RTL's copy, and the check
must fail at ``pair_equal``, which it does at step 13.

A copy of each proof's harness that asserted no extra enable of the
stage behind the mutated flag out of reset failed at step 3 in all three,
so the extra flag and its stage clock are reached. The copies were run
once in the build folder and are not tests.

No output of the channel changes, so no pin sequence is added to the
weaknesses of the bench. The partition's mutants check passes within its
bar, so ``signoff/pending`` has no row for these survivors. This
supersedes the statements of sections 15.7, 15.9 and 15.11 that the
three are undecided.

15.14 FIR proof with stage clocks
=================================

The FIR miter tied its three new stage clocks to ``clk``, so its logic
did not change with them, and the invariant of section 15.2 is still
inductive. It passes below without a change. The time went into the
induction step, where the solver proves the two copies' products equal on
four pairs of multipliers whose operands are equal only through the
assertions. That step took 18 s to 142 s before and ran out the budget
of 600 s at release 1.2. The edit that makes the mutant also loaded its
``weight0`` on ``clk``, a name that the FIR no longer has, which read as
an undriven net. In a proof with one clock every register steps in every
step, so this went unseen.

The mutant now loads ``weight0`` on ``tap_clk``. Each stage clock comes
from its own gate model with a free enable, so the proof covers every
pattern of stage clocks that the channel can give, and one step is half a
``clk`` period. The miter is flattened and optimized before the proof,
which merges the registers that the two copies drive alike (the taps,
``weight1`` to ``weight3`` and ``product1`` to ``product3``) together
with their multipliers. Only ``weight0``, ``product0`` and the result are
left to compare. Both copies start in reset, so a merged register without
an initial value holds the same state in both from the first step on.

The table gives the proof before and after the change.

=============================  ===============================  ===============================
Figure                         Release build (commit 2027c96)   Work build (commit 73ae314)
=============================  ===============================  ===============================
stage clocks                   all three on ``clk``             three gates, free enables
clock of the mutant's weight0  undriven ``clk``                 ``tap_clk``
multipliers compared           four pairs                       one pair (``product0``)
k-induction depth              2 cycles                         4 half periods
result                         open at 602 s                    equivalent in 103 s
=============================  ===============================  ===============================

``selftest_fir_weight0`` uses the proof's miter at depth 12 and fails at
step 3 on the invariant of ``tap0`` and ``weight0`` (line 153).
``selftest_fir_output`` fails at ``result_equal`` at step 7. Its
counterexample is given below.

=====  ======================================================================
Step   Miter
=====  ======================================================================
0      both copies in reset, ``clk`` low
2      reset released, ``tap_enable``, ``product_enable`` and ``load`` at 1,
       ``phase`` 5
3      tap edge: ``tap0`` 2,078 in both, ``weight0`` -14 in the RTL and -13 in
       the mutant
5      product edge: ``product0`` -29,092 and -27,014, one ``tap0`` apart
7      result edge: ``result`` -4,274 and -4,266, ``result_equal`` fails
=====  ======================================================================

15.15 Results
=============

The results of ``make -j2 NUM_CORES=2 mutant-proofs`` in the worktree of
commit 73ae314 (work build) are given below. Two entries ran at a time,
and the whole target passed in 2 min 9 s. A second run at commit b8ddf28,
which changes only this record and ``signoff/pending``, gave the same
verdicts and steps, with times within 2 s of these, in 2 min 8 s. Of the lines that name the
failing assertion of a self-test, only those of the new channel
self-tests are kept.

.. code-block:: text

   PASS mutant proof top_28_fetch_last: equivalent, as expected
   PASS mutant proof top_5_zone_beams: equivalent, as expected
   PASS mutant proof top_101_entry_pointer: equivalent, as expected
   PASS mutant proof top_27_mbist_element: equivalent, as expected
   PASS mutant proof selftest_fetch_first: different, as expected
   PASS mutant proof gate_control: equivalent, as expected
   PASS mutant bounded check top_20_smp_valid_in: no difference in 30 clk cycles, as expected, 17 s
   PASS mutant proof top_27_mbist_model: equivalent, as expected, 1 s
   PASS mutant proof partition_106_test_enable: equivalent, as expected, 1 s
   PASS mutant proof partition_92_mbist_busy: equivalent, as expected, 1 s
   PASS mutant proof partition_16_flag_f1: equivalent, as expected, 3 s
   PASS mutant proof partition_95_flag_f3: equivalent, as expected, 3 s
   PASS mutant proof partition_99_flag_f2: equivalent, as expected, 2 s
   PASS mutant proof selftest_fir_weight0: different, as expected, 1 s
   PASS mutant bounded check selftest_fir_output: different at result_equal, as expected, 1 s
   PASS mutant bounded check selftest_smp_valid_quiet: different at outputs_equal, as expected, 7 s
   PASS mutant proof selftest_mbist_model: different, as expected, 1 s
   PASS mutant bounded check selftest_test_enable: different at test_clock_equal, as expected, 2 s
   failed assertion channel_harness.outputs_equal at .../channel_harness.sv:216.9-216.41 step 23
   PASS mutant bounded check selftest_flag_f1: different at outputs_equal, as expected, 12 s
   PASS mutant bounded check selftest_flag_f3: different at outputs_equal, as expected, 14 s
   PASS mutant bounded check selftest_flag_f2: different at outputs_equal, as expected, 14 s
   failed assertion channel_harness.pair_equal at .../channel_harness.sv:218.9-218.38 step 13
   PASS mutant bounded check selftest_shared_beam: different at pair_equal, as expected, 5 s
   PASS mutant bounded check selftest_mbist_busy: different at outputs_equal, as expected, 1 s
   PASS mutant proof top_14_fir_weight0: equivalent, as expected, 103 s

``make mutant-proofs`` passes whole, so its row in ``signoff/pending`` is
removed. ``make signoff`` was not run.

15.16 What was not checked
==========================

The flag proofs hold at the channel's pins in functional mode, with
``scan_en`` at 0. That the shared registers change nothing rests on the
argument of section 15.13, which no tool checks, and
``selftest_shared_beam`` shows for one of them that a change is still
found. The cut generator and window take no input from a flag at F1 or
after. The FIR proof merges registers by the optimizer's rule for
registers with the same inputs, and its free stage enables cover more
patterns than the channel gives. The proofs name the channel's flags,
stage enables and gate instances and the registers of the FIR and the
apodization, so they must follow a change of ``rtl/rxbf_channel.v``,
``rtl/rxbf_fir.v`` or ``rtl/rxbf_apodization.v``. They leave every input
of the channel free and read nothing of ``rtl/rxbf_partition_control.v``.
