.. ======================================================================
.. 18-power-breakdown.rst
.. Standard-cell power of release 1.1 by unit and kind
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
sign-off runs.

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
