.. ======================================================================
.. 18-power-breakdown.rst
.. Standard-cell power by unit, kind and clock gate
.. ======================================================================

===================================
18 Power breakdown by unit and kind
===================================

The standard-cell power of release 1.1 is split below by unit and by kind
of cell, for the chip at full load (``test=workload``), at half aperture
with one beam (``test=half``) and idle between lines (``test=idle``). The
source is the release 1.1 build of commit ``d031a9f`` (run record "Release
1.1"), whose sign-off power runs measured the chip at 158.876, 69.503 and
6.913 mW (run record "Power at the three workloads", section 10.3, with
the same figures). The breakdown was made at commit ``4a4295a`` by

.. code-block:: text

   make power-breakdown POWER_DIR=/var/cache/rxbf-rel11-build/power

in a new clone with an empty build folder, in 2 min 50 s for the fifteen
runs (the top and four partition copies at three workloads), eight at a
time. The power figures of this record are from that run, and the parts
of every run add up to the sign-off figures above. The edge shares and
duties of section 18.5 were read from the activity files of the same
sign-off runs. Sections 18.8 to 18.16 give the breakdown of release 1.2,
with the saving of every group of clock gates.

18.1 Method
===========

``scripts/power_breakdown.py`` reads a sign-off power run folder. It
parses the run's netlist (``layout/final.v``, written from the same
database), finds the clock network by walking back from every clock pin
through clock gates and single-input cells to a clock port, and writes
the list of clock pins. ``flow/common/power_breakdown.tcl`` then repeats
the power analysis of the run in OpenROAD on the run's own database, the
typical SPEF, ``ports.sdc`` and the activity of the bench, and writes the
power of every instance. It then sets every pin and input port off the
clock network to zero transition density with ``set_power_activity``,
keeping its duty, and writes the power of every instance again.

The first analysis must repeat the sign-off run. Its instances summed to
the total of the run's own ``instances.tsv`` within 2e-10 mW in all
fifteen runs, against a limit of 0.1%. A cell outside the clock network
that keeps dynamic power in the second analysis fails the run. The
router's binary could not stand in for OpenROAD here, because it reads no
database of this OpenROAD version and gave the flops a third less power
than the sign-off run on the same inputs ("Tools of the flow", section 3).

Each cell is counted as one of five kinds. The rules below decide the
unit of each.

==================  ===========================================================================
Kind                Power and unit
==================  ===========================================================================
Clock tree          Whole power of a cell that drives a clock net. It is split over the units
                    of the clock sinks it reaches, through gates, by sink count. A cell that
                    reaches every sink of its clock port goes to the clock root row.
Clock gates         Whole power of an integrated clock gate, split over the units of its sinks
                    by sink count.
Flop clock          Power of a flop in the second analysis, where only its clock pin switches.
                    It holds the flop's leakage too.
Flop data           The rest of the flop's power in the first analysis.
Logic               Whole power of any other cell. It is split over the units of the registers,
                    gates and SRAMs that its output cone reaches first, by their number, a gate
                    counting with its own sink shares. A cell that reaches none goes to the
                    registers that drive it, and failing those to the port feedthrough row.
==================  ===========================================================================

Flops and SRAMs take their unit from the first pattern of the script's
unit table that matches their name, and a flop or SRAM that matches no
pattern fails the run. The SRAMs are given on a line of their own, and
the partitions count in their own runs, not in the top's.

18.2 Units
==========

The table gives the rows and the registers that each holds. The
identifiers are those of the script, which keeps them when rows are
added.

====  ===========================  ====================================================================
Row   Unit                         Registers
====  ===========================  ====================================================================
P1    Delay generator              ``generator.*``, with the beam terms ``generator.terms[*]``
P2    Beam windows                 ``window.beams[*].words``, ``newest``
P3    Weight buffer                ``apodization.weights0``, ``weights1``
P4    FIR                          ``fir.*``
P5    Apodization product          ``apodization.product_q``, ``output_q``
P6    Adder tree                   ``sum.*``
P7    Line-buffer wrapper          ``line_buffer.*`` and its SRAM's pins
P8    Sample register              ``sample``
P9    Stage tags, gate enables     ``tag_a`` to ``tag_s``, ``beam_enable``, ``compute_enable``
P10   Partition control            ``control.*``
P11   MBIST                        ``mbist.*``
P12   Clock root                   none, tree cells that reach every sink of the partition
P13   Port feedthrough             none
T1    Beam sum                     ``u_beam_sum.*``
T2    Local-sum FIFO               ``u_cascade.storage``, ``fill``, ``write_pointer``, ``read_pointer``,
                                   ``head_word``
T3    Cascade                      the rest of ``u_cascade.*``
T4    Sequencer                    ``u_sequencer.*``
T5    AXI slave                    ``u_axi_slave.*``
T6    Registers                    ``u_registers.*``
T7    Bank wrappers                ``u_memory_banks.*`` and the banks' SRAM pins
T8    MBIST                        ``u_mbist.*``
T9    Root gates and resets        ``root[*]``, ``core_release``, both reset synchronizers, and the
                                   partitions as clock sinks
T10   Clock root                   none, tree cells that reach every sink of ``clk`` or ``s_axi_aclk``
T11   Port feedthrough             none
====  ===========================  ====================================================================

The channel registers sit under ``channels[N].unit``.

18.3 Chip at full load
======================

The chip's standard-cell power at full load is given below, with the
partition rows summed over the four copies (in mW).

====  ========================  =====  =======  =====  ==========  =========  ======  =======
Row   Unit                      Flops  Tree     Gates  Flop clock  Flop data  Logic   Total
====  ========================  =====  =======  =====  ==========  =========  ======  =======
P1    Delay generator           7296   10.204   0.204  17.224      6.539      20.482  54.653
P2    Beam windows              4032   3.828    0.120  4.584       1.485      1.818   11.833
P3    Weight buffer             768    1.944    0.018  4.431       0.032      0.006   6.431
P4    FIR                       2208   4.115    0.068  8.035       6.268      11.902  30.387
P5    Apodization product       396    0.784    0.012  1.414       1.116      3.943   7.269
P6    Adder tree                192    0.683    0.000  0.981       0.740      0.707   3.111
P7    Line-buffer wrapper       540    1.701    0.013  2.674       1.044      0.507   5.940
P8    Sample register           168    0.565    0.004  0.818       0.182      0.374   1.943
P9    Stage tags, gate enables  780    2.550    0.017  4.022       2.948      0.365   9.902
P10   Partition control         1084   3.578    0.000  6.125       0.232      0.157   10.092
P11   MBIST                     340    0.969    0.000  2.189       0.041      0.055   3.254
P12   Clock root                       0.508    0.000  0.000       0.000      0.000   0.508
P13   Port feedthrough                 0.000    0.000  0.000       0.000      0.000   0.000
\     Partitions                17804  31.430   0.455  52.497      20.626     40.316  145.323
T1    Beam sum                  179    0.416    0.002  0.940       0.677      0.246   2.281
T2    Local-sum FIFO            387    0.839    0.004  1.989       0.175      0.242   3.249
T3    Cascade                   88     0.213    0.001  0.473       0.370      0.249   1.305
T4    Sequencer                 276    0.804    0.000  1.675       0.069      0.053   2.601
T5    AXI slave                 164    0.151    0.000  0.531       0.000      0.000   0.682
T6    Registers                 211    0.625    0.000  1.365       0.004      0.001   1.995
T7    Bank wrappers             132    0.221    0.009  0.027       0.002      0.000   0.259
T8    MBIST                     86     0.266    0.000  0.554       0.000      0.001   0.821
T9    Root gates and resets     13     0.109    0.028  0.078       0.003      0.000   0.218
T10   Clock root                       0.102    0.000  0.000       0.000      0.000   0.102
T11   Port feedthrough                 0.000    0.000  0.000       0.000      0.039   0.039
\     Top                       1536   3.746    0.044  7.632       1.301      0.830   13.553
\     Chip                      19340  35.176   0.499  60.129      21.926     41.146  158.876
\     SRAMs                                                                           9.040
====  ========================  =====  =======  =====  ==========  =========  ======  =======

The clock tree, the gates and the flops' clock pins draw 95.804 mW, 60.3%
of the chip. The copies differ by up to 1.081 mW, from 36.700 mW for
``u_partition0`` to 35.619 mW for ``u_partition3``, and their SRAMs from
2.182 to 2.338 mW.

18.4 Chip at half load
======================

The same split at half aperture with one beam follows (in mW). Partitions
0 and 3 stand behind closed root gates and draw 0.241 mW together.

====  ========================  =====  =======  =====  ==========  =========  ======  =======
Row   Unit                      Flops  Tree     Gates  Flop clock  Flop data  Logic   Total
====  ========================  =====  =======  =====  ==========  =========  ======  =======
P1    Delay generator           7296   3.359    0.066  6.257       3.103      11.301  24.087
P2    Beam windows              4032   0.569    0.032  0.582       0.244      0.462   1.889
P3    Weight buffer             768    0.972    0.009  2.444       0.014      0.002   3.441
P4    FIR                       2208   1.839    0.038  3.545       0.751      2.084   8.256
P5    Apodization product       396    0.350    0.007  0.620       0.153      1.005   2.134
P6    Adder tree                192    0.341    0.000  0.540       0.291      0.167   1.340
P7    Line-buffer wrapper       540    0.851    0.006  1.341       0.238      0.206   2.642
P8    Sample register           168    0.282    0.002  0.409       0.174      0.317   1.185
P9    Stage tags, gate enables  780    1.275    0.008  2.105       1.251      0.154   4.794
P10   Partition control         1084   1.789    0.000  3.383       0.099      0.079   5.351
P11   MBIST                     340    0.485    0.000  1.094       0.016      0.008   1.603
P12   Clock root                       0.254    0.000  0.000       0.000      0.000   0.254
P13   Port feedthrough                 0.000    0.000  0.000       0.000      0.000   0.000
\     Partitions                17804  12.366   0.169  22.321      6.335      15.785  56.976
T1    Beam sum                  179    0.416    0.002  1.106       0.203      0.068   1.795
T2    Local-sum FIFO            387    0.839    0.004  1.976       0.063      0.118   3.000
T3    Cascade                   88     0.213    0.001  0.538       0.149      0.123   1.023
T4    Sequencer                 276    0.804    0.000  1.711       0.056      0.042   2.613
T5    AXI slave                 164    0.151    0.000  0.531       0.000      0.000   0.681
T6    Registers                 211    0.625    0.000  1.364       0.000      0.000   1.990
T7    Bank wrappers             132    0.221    0.009  0.027       0.002      0.000   0.258
T8    MBIST                     86     0.266    0.000  0.553       0.000      0.000   0.819
T9    Root gates and resets     13     0.109    0.018  0.078       0.001      0.000   0.207
T10   Clock root                       0.102    0.000  0.000       0.000      0.000   0.102
T11   Port feedthrough                 0.000    0.000  0.000       0.000      0.038   0.038
\     Top                       1536   3.745    0.034  7.883       0.474      0.390   12.527
\     Chip                      19340  16.112   0.203  30.204      6.809      16.175  69.503
\     SRAMs                                                                           2.119
====  ========================  =====  =======  =====  ==========  =========  ======  =======

Clocking is 46.519 mW here, 66.9% of the chip. At idle it is 6.820 of
6.913 mW (98.7%), nearly all of it in the top, whose ``clk`` and
``s_axi_aclk`` are never gated.

18.5 Largest consumers and their unused switching
=================================================

The eight largest rows of each workload are listed below with their
share of the chip.

=====  ===========================  ===========================  ===========================
Rank   Full load                    Half load                    Idle
=====  ===========================  ===========================  ===========================
1      P1   54.653 mW  34.4%        P1   24.087 mW  34.7%        T4   2.586 mW  37.4%
2      P4   30.387 mW  19.1%        P4    8.256 mW  11.9%        T6   1.990 mW  28.8%
3      P2   11.833 mW   7.4%        P10   5.351 mW   7.7%        T8   0.819 mW  11.9%
4      P10  10.092 mW   6.4%        P9    4.794 mW   6.9%        T5   0.682 mW   9.9%
5      P9    9.902 mW   6.2%        P3    3.441 mW   5.0%        T7   0.255 mW   3.7%
6      P5    7.269 mW   4.6%        T2    3.000 mW   4.3%        T9   0.197 mW   2.8%
7      P3    6.431 mW   4.0%        P7    2.642 mW   3.8%        T10  0.102 mW   1.5%
8      P7    5.940 mW   3.7%        T4    2.613 mW   3.8%        T2   0.081 mW   1.2%
=====  ===========================  ===========================  ===========================

The table below names, for each of these rows, the registers and logic
that switch in cycles whose result no output uses, from the RTL and from
the share of ``clk`` edges that each gate passed in the bench's activity.
Register groups and logic are given at full / half load from the script's
tables of register groups and of logic by the register group it reaches
first. In the partition a slot is six cycles, numbered as in
``rxbf_partition_control.v``, and 71.3% of the slots advance at full
load and 75.9% at half load (duty of ``ctl_advance``).

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Row
     - Switching that no output uses
   * - P1
     - The gather registers (``gather_margin``, ``gather_u``,
       ``gather_index``, ``gather_position``, ``gather_hold``, 8.462 /
       4.353 mW) load on every ``channel_clk`` edge, and the channel gate
       passes every edge of a line. ``gather_select`` picks beams 0 to 3
       in slot cycles 4, 5, 0 and 1, so the values taken in cycles 2 and 3
       belong to no beam and are never read. At half load only beam 0,
       gathered in cycle 4, is used, one cycle in six. The test registers
       (``up_q``, ``down_q``, ``position_low``, ``hold_low``, ``fetch_lo``,
       ``fetch_hi``, ``fetch_hold``, 6.960 / 3.621 mW) load on every edge
       and are read by the G stage in cycles 0 to 3 only, so their results
       of cycles 3 and 4 are unused, and at half load all but the one
       taken in cycle 5, which the G stage of beam 0 reads in cycle 0. The beam terms (8.341 / 1.387 mW) are on the beam clocks,
       which pass 22.2% of the edges at full load, and load only in the G
       cycle of an advancing slot, 11.9% of the edges. The gate also opens
       in the W cycle after a window shift and in the G cycle of a holding
       slot, so 46% of the terms' edges load nothing. The G-stage update
       logic that feeds the terms (12.107 / 6.780 mW) computes new Q, DQ,
       U and square terms in every cycle, for no beam in cycles 4 and 5,
       and the terms take the result in four cycles of an advancing slot
       at full load and in one at half load. The gather and test logic
       (margin, position and the fetch decisions) switches in every cycle
       in the same way.
   * - P4
     - ``compute_clk`` is open from F1 to P2 of every flagged beam. At full
       load the four beams of an advancing slot keep it open in all six
       cycles (71.4% of the edges), while each stage holds a flagged beam
       in four of them. At half load one beam keeps it open for five
       cycles of six (63.2% of the edges), and each stage holds that beam
       in one of the five. In the other clocked cycles the F1 taps and
       weights hold their values and the F2 products and F3 ``result_q``
       reload the same ones, which puts about a third of the FIR's clock
       pin and tree power at full load (4.05 of 12.15 mW) and four fifths
       at half load (4.31 of 5.38 mW) on edges with no flagged beam in the
       stage. The tap selection ahead of F1, the window's read multiplexer
       and the tap shifter (3.850 / 1.120 mW of logic, counted with the FIR
       because they reach its tap registers first), follows the beam,
       offset and phase of ``tag_f1`` in every cycle, and its result is
       taken only when ``tag_f1`` flags a beam.
   * - P2
     - ``words`` (5.057 / 0.662 mW) and ``newest`` (1.011 / 0.163 mW) are
       on the beam clocks, open in the G cycle of every slot of a beam of
       the line and in the W cycle of a slot that fetched a word (5.6% of
       the edges). ``words`` shift only in that W cycle and ``newest``
       loads only in the G cycle of that slot, so three edges in four load
       nothing: the G cycles for ``words``, and the W cycles and the G
       cycles of the slots without a fetch for ``newest``.
   * - P10
     - The load pipeline (``load_*_q``, ``load1_*``, ``load2_*``, 200 flops
       a copy, 4.544 / 2.575 mW) is clocked on every edge of the partition
       clock and carries a load only while ``ld_valid`` is high, 0.15% of
       the full-load window and 0.08% of the half-load window. The slot
       registers (``slot_index``, ``position_base_q``, ``word_limit_q``,
       0.996 / 0.495 mW) load in slot cycle 3 only and are clocked in all
       six.
   * - P9
     - The tags (180 flops a copy, 6.369 / 3.118 mW) shift on every
       ``channel_clk`` edge. A tag is formed in every cycle, also in slot
       cycles 4 and 5, where no beam is in G, and at half load for the
       three beams outside the line. Those tags carry no read, shift or
       compute flag, so their phase, offset and beam fields switch for
       nothing in two cycles of six at full load and in five of six at
       half load. The gate enables are used in every cycle.
   * - P5
     - ``product_q`` loads only with a flagged beam at P1, and ``output_q``
       reloads the held product on the other ``compute_clk`` edges. The
       product multiplier (3.851 / 0.993 mW of logic) takes its weight
       through a multiplexer driven by the beam and half of ``tag_p1``,
       which change in every cycle, so it forms a new product in every
       cycle, and ``product_q`` takes one in four cycles of an advancing
       slot at full load and in one at half load.
   * - P3
     - ``weights0`` and ``weights1`` (64 flops a channel) are on
       ``channel_clk``, open in every cycle of a line, and load only on a
       weight load, which the sequencer sends at a zone change. Their data
       power is 0.032 / 0.014 mW against 6.393 / 3.425 mW of clock pins,
       gates and tree, so every edge but those of a weight load is unused.
   * - P7
     - ``dout_q`` (32 flops a channel, 2.487 / 1.043 mW) loads the macro
       output on every ``channel_clk`` edge, because no logic may stand
       between the macro and this register, and the W stage uses it only
       in the cycle after a read, in the slots in which a beam fetches a
       word. The request registers (1.232 / 0.536 mW) load in every cycle,
       and the address changes only with a request.
   * - T2
     - ``storage`` (16 entries of 22 bits, 1.882 / 1.818 mW) is on
       ``datapath_clk``, which was open in 99.9% of the cycles of both
       windows. A push writes one entry, so each entry loads at most on
       one push in sixteen and is clocked on every edge between.
   * - T4
     - All 276 flops are on the ungated core clock. During a line the slot
       registers (``phase``, ``pre_count``, ``zone_output``, ``ctl_*``)
       change once per slot, at ``slot_cycle`` 4, the bank read engine
       with its tag pipeline (81 flops) and the load bus (43 flops) work
       only while the line is loaded and in the short zone and weight
       jobs, and ``line_count`` changes at the end of a line. Their data
       power is 0.069 / 0.056 mW against 2.479 / 2.515 mW of clock pins
       and tree.
   * - T6, T5
     - At idle, and in the windows of both other runs, no AXI command
       arrives. ``copy_*``, ``host_*`` and ``response_data`` load only in
       the cycles after a command, and the AXI slave's registers only on a
       transfer, so every edge of both units is unused (data power below
       0.005 mW).
   * - T8, P11
     - ``busy`` is low in every window, and the BIST registers hold, with
       ``expected1`` and ``expected2`` reloading the same pattern on every
       edge. The partitions' MBIST draws 3.254 / 1.603 mW in this way and
       the top's 0.819 to 0.821 mW at every load.
   * - T7
     - The four bank SRAMs' clock pins are on the ungated core clock, and
       the 0.221 mW of tree that drives them is spent in every cycle
       without an access. The DOUT registers sit behind bank gates that
       passed under 1% of the edges.
   * - T9, T10
     - The root gates, the release and enable registers and the reset
       synchronizers are clocked in every cycle with constant values, and
       the trunk buffers of both clocks run with them.
   * - T2 (idle)
     - With ``datapath_clk`` closed, the FIFO keeps 0.081 mW, its share by
       sink count of the tree cells that drive the closed gate.

At idle the partitions draw 0.074 mW together, 0.044 mW of it in the
input buffers of the sample bus, which the converters keep driving
between lines.

18.6 Self-test
==============

``make power-breakdown-selftest`` runs the script on three bad copies of
the run of copy 1 at full load, with that run's power tables, and each
failed as it must:

.. code-block:: text

   FAIL .../column/power/instances.tsv: columns instance cell internal_w switching_w leakage_w total_mw, expected instance cell internal_w switching_w leakage_w total_w
   FAIL 1 registers or macros match no unit of rxbf_partition: stray.phase[0]$_DFF_PN1_
   FAIL instances sum to 38.8044 mW, the sign-off run's instances.tsv to 39.5432 mW

18.7 Not checked
================

Glitch power is left out, as in the sign-off runs, because the activity
comes from a simulation without cell delays. The cycles named in section
18.5 come from reading the RTL and from the edge shares of the gates in
the activity files, not from a power trace by cycle, and the FIR's unused
shares are estimates from those edge shares. The units of logic and tree
cells follow the rules of section 18.1, which move power between units
and never between kinds. Because tree cells count the sinks behind a gate
whether it is open or not, a unit behind a closed gate keeps a share of
the cells that drive the gate, as the FIFO does at idle. Each flop's
leakage stays in its clock part, and the whole chip leaks 0.032 mW. The SRAM
line rests on the kit's typical SRAM model, as the sign-off runs do.

18.8 Release 1.2 run
====================

The breakdown of release 1.2 was made at commit ``3a0a515`` in a worktree
build folder, from the release 1.2 build of commit ``2027c96`` (run record
"Release 1.2"), by

.. code-block:: text

   make power-breakdown BUILD_ROOT=/var/cache/rxbf-rel12-build

which read that build's sign-off power runs and its placed partition and
wrote nothing into it. The 27 analyses (the top and four partition copies
at three workloads on the routed layouts, and the copies again on the
placed partition) ran four at a time in 12 min 52 s, on a machine that
other runs shared. Every routed analysis repeated its sign-off instance
table to 0.0000%, and the chip adds up to 115.780, 30.264 and 3.765 mW at
full load, half aperture and idle, the figures of the run record "Release
1.2", section 20.7.

The gated RTL renamed and added registers, and the unit table follows
them. Row P9 keeps its role of release 1.1 and now holds the tag flags and
fields (``flags_*``, ``flag_*``, ``fields_*``) and every gate enable
register of a channel (``term_enable`` to ``stage_enable``,
``field_stage``, ``field_tail``), 996 flops against 780. Row T2 holds the
FIFO entries, now ``u_cascade.entries[N].word``, with their enables
``entry_enable``. No register or macro of either level was left without a
unit.

18.9 Clock gate groups
======================

Every clock gate belongs to one group of the specification's gating table
(section 8), by the name patterns of the script's gate table, and a gate of
no group fails the run. The groups and the step of the run record "Power
recovery" (section 19.1) that added each are listed below. The top's five
groups of release 1.2 are TG3 to TG7.

====  ===================  =========  ====================  =======================
Row   Gate                 Level      Gates                 Added
====  ===================  =========  ====================  =======================
PG1   Channel              partition  one per channel       release 1.1
PG2   SRAM output          partition  one per channel       step 1
PG3   Gather               partition  one per channel       step 1
PG4   Test                 partition  one per channel       step 1
PG5   Term                 partition  four per channel      step 2
PG6   Shift                partition  four per channel      step 2
PG7   Tag field            partition  five per channel      step 3
PG8   Weight               partition  one per channel       step 1
PG9   FIR and apodization  partition  five per channel      step 1
PG10  Load                 partition  two                   step 1
PG11  Slot index           partition  one                   step 2
PG12  BIST                 partition  one                   step 4
TG1   Root                 top        one per partition     release 1.1
TG2   Datapath             top        one                   release 1.1
TG3   Sum stage            top        three                 release 1.2, top gates
TG4   FIFO entry           top        one per entry         release 1.2, top gates
TG5   Control              top        one                   release 1.2, top gates
TG6   Command              top        one                   release 1.2, top gates
TG7   BIST                 top        two                   release 1.2, top gates
TG8   Bank                 top        one per bank          release 1.1
====  ===================  =========  ====================  =======================

The saving of a group is the power of its registers' clock pins and clock
nets with the gates against without them, estimated from the bench's
activity. After the clock analysis of section 18.1, each group is analysed
once more with every pin of the nets behind its gates (the gate output,
the tree cells, and the clock pins of the registers, macros and further
gates) at the transition density and duty of the gate's own clock input,
inverted behind an odd number of inverters. The cells on those nets are
then reported, and the pins are set back to the bench's activity.

==================  ======================================================================
Column              Content
==================  ======================================================================
Edges passed        Clock edges at the gates' outputs as a share of those at their inputs
With                Clock part of the registers and macros behind the gates, the tree cells
                    behind them, and the whole power of the gates
Without             The same registers and tree cells on the input clock, the change of any
                    further gate behind, and the switching power of the gates' output nets
                    at the input rate
Saving              Without less With
Enable flops        Whole power of the registers that drive the gates' enables
Net                 Saving less the enable flops
==================  ======================================================================

A gate's saving is taken against its own input clock. A gate behind a
closed outer gate therefore shows none, as every partition gate does at
idle. The top's run sees a partition only as the clock pin of a block, so
each routed copy is analysed once more with its clock port, and every net
down to its first gates, at the activity of its root gate's clock input in
the top's run of the same workload. The copies' figures are added to row
TG1.

18.10 Chip at full load, release 1.2
====================================

The chip's standard-cell power at full load is given below, with the
partition rows summed over the four copies (in mW).

===  ========================  =====  ======  =====  ==========  =========  ======  =======
Row  Unit                      Flops  Tree    Gates  Flop clock  Flop data  Logic   Total
===  ========================  =====  ======  =====  ==========  =========  ======  =======
P1   Delay generator           7296   6.562   0.371  12.009      5.005      16.825  40.772
P2   Beam windows              4032   1.590   0.172  1.579       1.452      1.588   6.382
P3   Weight buffer             768    0.291   0.027  0.003       0.040      0.002   0.363
P4   FIR                       2208   2.774   0.190  5.358       6.460      11.385  26.168
P5   Apodization product       396    0.828   0.121  0.943       1.152      3.519   6.563
P6   Adder tree                192    0.782   0.000  0.982       0.721      0.706   3.191
P7   Line-buffer wrapper       552    1.336   0.109  1.274       1.085      0.492   4.296
P8   Sample register           168    0.704   0.015  0.819       0.177      0.353   2.068
P9   Stage tags, gate enables  996    4.066   0.450  4.468       3.206      0.501   12.691
P10  Partition control         1120   1.577   0.037  2.013       0.334      0.216   4.177
P11  MBIST                     340    0.075   0.009  0.000       0.038      0.057   0.179
P12  Clock root                       0.512   0.000  0.000       0.000      0.000   0.512
P13  Port feedthrough                 0.000   0.000  0.000       0.000      0.000   0.000
\    Partitions                18068  21.097  1.502  29.447      19.671     35.644  107.361
T1   Beam sum                  179    0.376   0.019  0.529       0.620      0.236   1.780
T2   Local-sum FIFO            403    0.369   0.048  0.334       0.187      0.267   1.204
T3   Cascade                   88     0.270   0.001  0.472       0.370      0.268   1.380
T4   Sequencer                 277    0.414   0.005  0.521       0.074      0.058   1.073
T5   AXI slave                 164    0.146   0.000  0.531       0.000      0.000   0.677
T6   Registers                 213    0.673   0.005  0.726       0.004      0.003   1.410
T7   Bank wrappers             132    0.358   0.009  0.027       0.003      0.000   0.397
T8   MBIST                     86     0.076   0.002  0.000       0.000      0.001   0.080
T9   Root gates and resets     13     0.158   0.027  0.078       0.004      0.002   0.270
T10  Clock root                       0.118   0.000  0.000       0.000      0.000   0.118
T11  Port feedthrough                 0.000   0.000  0.000       0.000      0.029   0.029
\    Top                       1555   2.959   0.115  3.219       1.261      0.864   8.419
\    Chip                      19623  24.056  1.617  32.667      20.933     36.508  115.780
\    SRAMs                                                                          9.070
===  ========================  =====  ======  =====  ==========  =========  ======  =======

Clocking (tree, gates and the flops' clock pins) draws 58.339 mW, 50.4% of
the chip, against 60.3% in release 1.1. Row P9 rose by 2.789 mW, because
it now holds 216 more flops, among them the enables of the new gates on
the free clock.

18.11 Chip at half load and idle, release 1.2
=============================================

The same split at half aperture with one beam follows (in mW).
Partitions 0 and 3 stand behind closed root gates and draw 0.255 mW
together.

===  ========================  =====  =====  =====  ==========  =========  =====  ======
Row  Unit                      Flops  Tree   Gates  Flop clock  Flop data  Logic  Total
===  ========================  =====  =====  =====  ==========  =========  =====  ======
P1   Delay generator           7296   1.218  0.118  1.506       1.551      2.472  6.865
P2   Beam windows              4032   0.512  0.067  0.207       0.205      0.219  1.210
P3   Weight buffer             768    0.145  0.014  0.001       0.006      0.000  0.167
P4   FIR                       2208   0.653  0.073  0.711       0.781      1.234  3.451
P5   Apodization product       396    0.300  0.046  0.124       0.170      0.283  0.924
P6   Adder tree                192    0.391  0.000  0.541       0.281      0.167  1.379
P7   Line-buffer wrapper       552    0.597  0.044  0.490       0.231      0.164  1.526
P8   Sample register           168    0.352  0.008  0.409       0.176      0.284  1.228
P9   Stage tags, gate enables  996    1.697  0.164  1.699       0.621      0.167  4.348
P10  Partition control         1120   0.788  0.018  1.088       0.099      0.105  2.098
P11  MBIST                     340    0.037  0.004  0.000       0.010      0.009  0.061
P12  Clock root                       0.256  0.000  0.000       0.000      0.000  0.256
P13  Port feedthrough                 0.000  0.000  0.000       0.000      0.000  0.000
\    Partitions                18068  6.946  0.556  6.776       4.132      5.102  23.512
T1   Beam sum                  179    0.244  0.014  0.350       0.142      0.050  0.801
T2   Local-sum FIFO            403    0.354  0.042  0.298       0.064      0.108  0.866
T3   Cascade                   88     0.270  0.001  0.537       0.149      0.126  1.083
T4   Sequencer                 277    0.412  0.005  0.523       0.057      0.046  1.044
T5   AXI slave                 164    0.146  0.000  0.530       0.000      0.000  0.676
T6   Registers                 213    0.673  0.005  0.726       0.000      0.000  1.404
T7   Bank wrappers             132    0.357  0.009  0.027       0.002      0.000  0.395
T8   MBIST                     86     0.076  0.002  0.000       0.000      0.000  0.079
T9   Root gates and resets     13     0.158  0.018  0.079       0.001      0.001  0.257
T10  Clock root                       0.118  0.000  0.000       0.000      0.000  0.118
T11  Port feedthrough                 0.000  0.000  0.000       0.000      0.029  0.029
\    Top                       1555   2.809  0.096  3.069       0.417      0.361  6.752
\    Chip                      19623  9.755  0.652  9.844       4.549      5.463  30.264
\    SRAMs                                                                        2.124
===  ========================  =====  =====  =====  ==========  =========  =====  ======

Clocking is 20.252 mW here, 66.9% of the chip. At idle the chip draws
3.765 mW, 3.694 mW of it (98.1%) in clocking. The top draws 3.704 mW of it,
most in the registers (1.404 mW), the AXI slave (0.677 mW) and the
sequencer (0.615 mW), and the partitions 0.061 mW together.

18.12 Against release 1.1
=========================

The rows of both releases are compared below at full load and half
aperture (in mW, release 1.1 from sections 18.3 and 18.4).

===  ========================  ========  ========  =======  ========  ========  =======
Row  Unit                      1.1 full  1.2 full  Change   1.1 half  1.2 half  Change
===  ========================  ========  ========  =======  ========  ========  =======
P1   Delay generator           54.653    40.772    -13.881  24.087    6.865     -17.222
P2   Beam windows              11.833    6.382     -5.451   1.889     1.210     -0.679
P3   Weight buffer             6.431     0.363     -6.068   3.441     0.167     -3.274
P4   FIR                       30.387    26.168    -4.219   8.256     3.451     -4.805
P5   Apodization product       7.269     6.563     -0.706   2.134     0.924     -1.210
P6   Adder tree                3.111     3.191     +0.080   1.340     1.379     +0.039
P7   Line-buffer wrapper       5.940     4.296     -1.644   2.642     1.526     -1.116
P8   Sample register           1.943     2.068     +0.125   1.185     1.228     +0.043
P9   Stage tags, gate enables  9.902     12.691    +2.789   4.794     4.348     -0.446
P10  Partition control         10.092    4.177     -5.915   5.351     2.098     -3.253
P11  MBIST                     3.254     0.179     -3.075   1.603     0.061     -1.542
P12  Clock root                0.508     0.512     +0.004   0.254     0.256     +0.002
P13  Port feedthrough          0.000     0.000     +0.000   0.000     0.000     +0.000
\    Partitions                145.323   107.361   -37.962  56.976    23.512    -33.464
T1   Beam sum                  2.281     1.780     -0.501   1.795     0.801     -0.994
T2   Local-sum FIFO            3.249     1.204     -2.045   3.000     0.866     -2.134
T3   Cascade                   1.305     1.380     +0.075   1.023     1.083     +0.060
T4   Sequencer                 2.601     1.073     -1.528   2.613     1.044     -1.569
T5   AXI slave                 0.682     0.677     -0.005   0.681     0.676     -0.005
T6   Registers                 1.995     1.410     -0.585   1.990     1.404     -0.586
T7   Bank wrappers             0.259     0.397     +0.138   0.258     0.395     +0.137
T8   MBIST                     0.821     0.080     -0.741   0.819     0.079     -0.740
T9   Root gates and resets     0.218     0.270     +0.052   0.207     0.257     +0.050
T10  Clock root                0.102     0.118     +0.016   0.102     0.118     +0.016
T11  Port feedthrough          0.039     0.029     -0.010   0.038     0.029     -0.009
\    Top                       13.553    8.419     -5.134   12.527    6.752     -5.775
\    Chip                      158.876   115.780   -43.096  69.503    30.264    -39.239
===  ========================  ========  ========  =======  ========  ========  =======

The generator, the weight buffer, the partition control and the beam
windows lost the most at full load, and the generator most of all at half
aperture. At
idle the chip fell from 6.913 to 3.765 mW. The sequencer went from 2.586
to 0.615 mW there, the top's MBIST from 0.819 to 0.079 mW and the
registers from 1.990 to 1.404 mW. The bank wrappers rose by 0.138 mW,
nearly all of it in their share of the tree.

18.13 Clock gates of the top
============================

The top's gate groups at full load are given below. Row TG1 holds the
partition side of the root gates (section 18.9), and its 788 flops are
those of the four copies on their ungated clock.

===  ==========  =====  =====  ============  =========  ============  ===========  =================  ========
Row  Gate        Gates  Flops  Edges passed  With (mW)  Without (mW)  Saving (mW)  Enable flops (mW)  Net (mW)
===  ==========  =====  =====  ============  =========  ============  ===========  =================  ========
TG1  Root        4      788    100.0%        12.687     12.669        -0.018       0.029              -0.047
TG2  Datapath    1      177    99.9%         1.637      1.634         -0.003       0.007              -0.010
TG3  Sum stage   3      138    47.6%         0.515      1.052         0.538        0.024              0.514
TG4  FIFO entry  16     352    3.0%          0.118      2.545         2.427        0.113              2.314
TG5  Control     1      234    18.1%         0.343      1.877         1.534        0.008              1.526
TG6  Command     1      85     0.0%          0.002      0.732         0.730        0.007              0.723
TG7  BIST        2      102    0.0%          0.005      0.872         0.867        0.007              0.860
TG8  Bank        4      128    0.2%          0.011      1.082         1.071        0.027              1.045
===  ==========  =====  =====  ============  =========  ============  ===========  =================  ========

The net saving of each group at the three workloads follows, with the
share of edges that it passed. The sum stage and FIFO entry gates sit
behind the datapath gate, which is closed at idle, so their share is not
given there.

===  ==========  ============  ============  ============  ==============  ==============  ==============
Row  Gate        Passed, full  Passed, half  Passed, idle  Net, full (mW)  Net, half (mW)  Net, idle (mW)
===  ==========  ============  ============  ============  ==============  ==============  ==============
TG1  Root        100.0%        50.0%         0.0%          -0.047          6.932           13.715
TG2  Datapath    99.9%         99.9%         0.0%          -0.010          -0.010          1.864
TG3  Sum stage   47.6%         12.7%         n/a           0.514           0.956           0.000
TG4  FIFO entry  3.0%          0.8%          n/a           2.314           2.367           0.000
TG5  Control     18.1%         17.6%         0.0%          1.526           1.562           1.960
TG6  Command     0.0%          0.0%          0.0%          0.723           0.723           0.723
TG7  BIST        0.0%          0.0%          0.0%          0.860           0.860           0.860
TG8  Bank        0.2%          0.1%          0.0%          1.045           1.060           1.093
===  ==========  ============  ============  ============  ==============  ==============  ==============

The top's five groups of release 1.2 (TG3 to TG7) save 5.937 mW net at
full load, 6.468 mW at half aperture and 3.543 mW at idle. At full load
the release lowered the top's own rows by 5.134 mW (section 18.12). The
root gates save 6.932 mW at half aperture and 13.715 mW at idle, nearly
all of it inside the copies that they close. The datapath gate passes
99.9% of the edges during a line and saves only at idle.

18.14 Clock gates of the partition, placed and routed
=====================================================

The partition's gate groups were also analysed on the placed partition of
the same build (``rxbf_partition/def/3_place.def``, after detailed
placement), with each copy's activity and the loads of its sign-off run.
Wire parasitics there are estimated from the placement with the platform's
RC values, and the clocks are ideal. The power engine caps a pin's
transition density at the inverse of its slew, and the unbuffered clock
net of the placed partition, with slews of about 5 ns, cut clock pins to
as little as two thirds of their density. An ideal clock removes those
slews but overrides the activity of the nets ahead of the first gates, so
its period is set from the port's own activity, and a port that its root
gate holds still gets no clock. The activity reaches 133,161 of the
133,637 connected pins, and a placed analysis fails where more than 2% go
unreached. The placed partitions draw 90.815, 17.304 and 0.065 mW at the
three workloads, against 107.361, 23.512 and 0.061 mW routed. They have no
tree (21.097 mW of the routed partitions at full load).

The saving of each group at placement and on the routed layout is given
below (in mW, summed over the four copies).

====  ===================  =====  =====  ============  ============  ============  ============  ============  ============
Row   Gate                 Gates  Flops  Passed, full  Passed, half  Placed, full  Routed, full  Placed, half  Routed, half
====  ===================  =====  =====  ============  ============  ============  ============  ============  ============
PG1   Channel              12     516    100.0%        100.0%        -0.055        -0.053        -0.027        -0.027
PG2   SRAM output          12     384    22.7%         6.1%          1.636         2.102         1.004         1.287
PG3   Gather               12     1008   66.7%         16.9%         1.982         2.506         2.532         3.184
PG4   Test                 12     912    66.7%         16.9%         1.866         2.341         2.384         2.978
PG5   Term                 48     6048   16.7%         4.2%          31.549        42.883        19.925        26.414
PG6   Shift                48     3360   5.7%          1.5%          17.902        22.347        11.243        13.530
PG7   Tag field            60     540    73.0%         23.2%         0.559         0.841         1.178         1.591
PG8   Weight               12     768    0.0%          0.0%          4.976         5.897         2.722         3.178
PG9   FIR and apodization  60     2604   47.5%         12.6%         7.679         9.281         6.470         7.804
PG10  Load                 8      632    0.1%          0.1%          3.862         4.735         2.161         2.594
PG11  Slot index           4      168    16.7%         16.7%         0.849         1.046         0.425         0.523
PG12  BIST                 4      340    0.0%          0.0%          2.438         3.000         1.219         1.499
====  ===================  =====  =====  ============  ============  ============  ============  ============  ============

Placement gives 66% (PG7) to 84% (PG8) of the routed saving, 78% over all
groups at full load, because the tree cells behind each gate exist only
after the clock tree is built. At full load the groups come in the same
order at both stages, so placement ranks them as the routed layout does.

The steps of the run record "Power recovery" are compared below with the
net savings of the groups that each added (in mW, full / half). The
measured figure is the fall of the chip's power at that step, from
section 19.2 of that record.

=====  ===========  ==========================  ===============  ===============  ===============
Step   Commit       Groups                      Measured         Placed, net      Routed, net
=====  ===========  ==========================  ===============  ===============  ===============
1      ``1164a01``  PG2, PG3, PG4, PG8, PG9,    23.486 / 21.898  21.100 / 16.799  25.943 / 20.545
                    PG10
2      ``cd87c59``  PG5, PG6, PG11              8.727 / 1.026    49.463 / 31.241  65.389 / 40.113
3      ``7f9155f``  PG7                         0.122 / 8.630    0.045 / 0.918    0.321 / 1.326
4      ``2d108a6``  PG12                        2.777 / 1.662    2.412 / 1.206    2.973 / 1.486
=====  ===========  ==========================  ===============  ===============  ===============

The gate figures are taken against the ungated clock, from the activity of
release 1.2. On the routed layout they come within 11% of the measured
steps 1 and 4, whose registers were on the free clock, the channel clock
or the compute gate before. In release
1.1 the terms and window words of step 2 already sat behind the beam
gates, which passed 22.2% of the edges, so the gate figure is far above
that step's own saving, which this activity cannot give. Most of step 3's
saving at half aperture came from the held pick selects, which save logic
and data power that no gate figure counts. The steps were kept on the
measured figures, all of them from routed layouts.

18.15 Self-test of release 1.2
==============================

``make power-breakdown-selftest BUILD_ROOT=/var/cache/rxbf-rel12-build``
runs the script on five bad copies of the run of copy 1 at full load,
reusing that run's power tables, in 14 s, and each failed as it must:

.. code-block:: text

   FAIL .../column/power/instances.tsv: columns instance cell internal_w switching_w leakage_w total_mw, expected instance cell internal_w switching_w leakage_w total_w
   FAIL 1 registers or macros match no unit of rxbf_partition: stray.phase[0]$_DFF_PN1_
   FAIL 1 clock gates match no gate group of rxbf_partition: control.stray_gate.gate
   FAIL instances sum to 29.3658 mW, the sign-off run's instances.tsv to 30.1042 mW
   FAIL the activity reaches 1000 of 133637 pins of the placed layout

18.16 Not checked in release 1.2
================================

The gate savings are estimates. Without a gate the registers would need
hold multiplexers or would reload their own value, and neither is
counted, nor the enable logic ahead of the enable flops or the load of a
gate's clock pin on the net ahead of it. The data and logic power stay as
the bench measured them with the gates. The partition side of a root gate
counts the copy's clock network alone, not the work that its control and
sum registers would do with the clock open. The placed figures have no
tree, take the clock pins at the ideal slew of zero, and rest on
estimated wires, and the 476 pins that the activity does not reach take
propagated activity. The top was not analysed at placement. Glitch power
is left out and the SRAM line rests on the kit's typical SRAM model, as in
release 1.1. Release 1.3 has not been analysed.
