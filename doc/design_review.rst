.. ======================================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ======================================================================

==========================
RXBF design review
==========================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below comes with the case that fails, and the fix that
the specification now holds. The last column names the bench run (``test=``)
or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A one-beam near-field zone over half the aperture, followed by a full
       zone. Zone and beam gates freeze the recursion of the unused beams and
       channels, which then lag by about 90 samples for the rest of the line.
     - serious
     - Channel and beam gates follow the line's aperture and beams over all
       zones. Only the FIR and apodization arithmetic is gated per zone, and
       the windows are cleared at line start.
     - ``test=zones``
   * - R2
     - An edge element 153 samples from the centre. A recursion with one
       fixed second difference is 64 samples off by output 500.
     - serious
     - The recursion runs on the squared path q, whose second difference is
       exactly 1/2, and steps sqrt(q) in eighths by compares.
     - ``model/check_recursion.py``, ``test=workload``
   * - R3
     - Two chips armed a few cycles apart start one slot apart, and every sum
       is added to the wrong sample without any status bit.
     - serious
     - A line starts at the first ``smp_valid`` after a gap of at least six
       cycles. A chip that is not loaded then skips the line and sets the
       late-arm bit. A cascade input that finds the FIFO empty sets a bit.
     - ``test=errors``
   * - R4
     - The previous line's full-scale products stay in the compute registers
       of channels whose weight is zero in the next line's first zone, and
       are added into every near-field sum.
     - serious
     - Each channel's contribution is masked at the adder-tree input by its
       compute enable delayed to stage S.
     - ``test=zones``
   * - R5
     - A partition's reset release register behind a closed root gate keeps
       the partition in reset, and the first load word after reset is lost.
     - serious
     - The release registers stand in the top on the ungated clock, and the
       root gates reset to open until the release has reached every
       partition.
     - ``test=resets``
   * - R6
     - A pulse of ``s_axi_aresetn`` alone after a completed write makes the
       core see a new request and write reset values to address 0.
     - serious
     - The core copies a command when it sees the toggle. The handshake and
       domain-state registers are cleared synchronously, and each side holds
       its toggles at 0 while the other domain is in reset.
     - ``test=resets``
   * - R7
     - The grid generator draws TopMetal2 only east to west, which leaves the
       top with no north-south metal over the partitions and a drop of 14 to
       34 mV against its share of about 12 mV.
     - serious
     - The project's own grid script draws the top's TopMetal2 straps north
       to south over the partitions' TopMetal1 straps.
     - top IR run fed at the ten ring taps per rail
   * - R8
     - With one beam over half the aperture, the shared FIR, apodization and
       top sum registers still clock every cycle, for about 50% of full load.
     - serious
     - The FIR and apodization are gated per cycle by a used beam with a
       non-zero weight, the FIR inputs hold in cycles without one, and the
       top's sum pipeline, FIFO and cascade are under a line gate.
     - power at ``test=workload``, ``test=idle``, ``test=half``
   * - R9
     - A beam at minimum lag caches a word whose high half is still the
       sample from 512 earlier.
     - moderate
     - A word is fetched only once both of its samples are written.
     - ``test=lags``
   * - R10
     - One delay cell per SRAM input leaves -0.1 to +0.07 ns of hold slack
       at the slow corner.
     - moderate
     - Two delay cells per input are budgeted, with a hold margin of 0.1 ns
       in the flow.
     - routed hold at both corners and levels
   * - R11
     - The first outline's partition is about 8% too small, and the
       platform's 40 um macro halo makes the die 7.3 mm2.
     - moderate
     - Macro halos are at most 10 um on sides without pins, and the outline
       is computed from the trial synthesis.
     - trial synthesis area and the floorplan check at both levels

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan
as written, and the specification was changed to settle it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - X = 100 samples and sin(theta) = 0.5. sqrt(q) falls from 100 to 86.6
       by output 100, but a generator that only steps u up reads 13.4
       samples late until output 200.
     - serious
     - U steps by -4 to +4 eighths, with four compares above and four below.
       The read position still never moves back.
     - ``test=steered``, ``model/check_recursion.py``
   * - S2
     - Output 0 of a broadside beam at X = 100 needs input sample 100, but
       no start delay is defined, and the windows are empty at line start.
     - serious
     - A programmed start delay D, equal in every chip, puts output n in
       slot D + n, and the windows fill during the first slots.
     - ``test=workload``, ``test=lags``
   * - S3
     - A head chip whose channels are all off for a Doppler line sends no
       sums, and the downstream FIFOs overflow.
     - serious
     - The local-sum valid and beam index come from the sequencer's
       schedule, for every used beam, even when every partition is off.
     - ``test=errors``
   * - S4
     - A core reset alone after an odd number of commands clears the core's
       copy of the toggle, so the last command is performed again, and the
       asynchronous clear reaches AXI flops untimed.
     - serious
     - The core's handshake registers are cleared synchronously, and the AXI
       side reads the core's state register, refuses new transactions,
       answers a pending one with SLVERR and restarts both toggles from 0.
     - ``test=resets``
   * - S5
     - A chip that skips a line leaves 16 local sums in the downstream FIFOs,
       which are added into the next line.
     - serious
     - The FIFO and the cascade pipeline are emptied when each load begins.
       A chip that skips a line sends nothing during it.
     - ``test=errors``

3 Rules taken from the RTL
==========================

The partition's pin-level rules below were not given by the specification
when the partition's bench and its reference model were written. Each was
taken from the frozen RTL, and the interface specification (section 4)
states it under the same ID. No fix followed, for the reason given with
each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - An extra ``smp_valid`` pulse inside a line. The specification gives no
       cycle for ``ctl_slot_error`` at the partition's pins, so the bench
       can't judge the flag cycle by cycle.
     - minor
     - None. The flag follows the pin value by two cycles, one for the pin
       register and one for the flag register. The top only collects it into the sticky
       ``ERRORS`` bit 5, for which no cycle is specified, so any fixed delay
       serves.
     - ``test=slot``, ``test=loads``
   * - P2
     - A line whose pulse for slot s is missing. The specification requires
       only that the line keeps its schedule, and names no sample for slot s.
     - minor
     - None. The slot writes the sample that the pin register still holds.
       The line has already raised the slot error, so its sums are known to
       be wrong whatever sample is written.
     - ``test=slot``
   * - P3
     - A line that leaves a channel or beam out, then a line that uses it
       without a new load. The specification does not say whether its terms
       hold.
     - minor
     - None. The gates of channels and beams outside the line stop their
       recursion (fix of R1), so the terms hold. The sequencer loads the
       terms of every channel and beam before each line (specification
       section 5.1), so the top never relies on held terms.
     - ``test=held``
   * - P4
     - A reset in mid-line or mid-load, then a line. The specification gives
       what a core reset does at the top, not which state of a partition it
       clears.
     - minor
     - None. Terms, weights and BIST flags are registers with a reset, and
       the line buffers are SRAMs, which no reset reaches. A word is fetched
       only once both of its samples are written in the current line (fix of
       R9), so an old sample never reaches a sum.
     - ``test=resets``, ``test=bist``
   * - P5
     - A BIST start while the done flag of an earlier run is shown, or while
       a run is busy. The specification gives the run at the AXI port
       (section 9), not the edges of ``mbist_done`` at the partition's pins.
     - minor
     - None. The flag falls two cycles after a taken start, behind the pin
       register, and a start in the busy cycles of a run is ignored. The top
       starts BIST only while no run is busy, and ignores the partitions'
       done flags until its own BIST has been seen busy, so the flag of the
       last run can't end a new one.
     - ``test=bist``, ``test=resets``
   * - P6
     - The partial sums at the partition's pins. The specification's stage
       table ends at the registered partial-sum port (stage S), but the
       cycle at the pins was not stated.
     - minor
     - None. The latency of 10 cycles from the G cycle is that of the RTL.
       It agrees with the stage table, whose port register is loaded at the
       end of cycle b + 9, and the top's cascade timing (interface
       specification, section 2.2), which rests on it, is checked by the
       top's bench.
     - every case run of the partition's bench
   * - P7
     - A BIST run at the partition's pins. The specification gives 5,131
       cycles from the ``BIST`` write to ``STATUS`` bit 6, not the run at a
       partition.
     - minor
     - None. The run of 5,124 cycles is that of the RTL. It equals the
       interval from ``mbist_start`` (cycle 5) to ``mbist_done`` (cycle
       5,129) in the event table of specification section 9, whose end the
       top's bench checks at the AXI port to within two cycles.
     - ``test=bist``, ``test=resets``, the top's ``test=bist``

4 Review of the two-row outline
===============================

The plan of two rows of two partitions with a band of top rows between
them and an east column (run record "Arrangements of the outline at 62%
utilization") was reviewed before it could replace the row of four. The
reviewer had no part in the plan, got the requirements and the plan, and
worked the cases below on the trial layouts of section 21.9 of that
record. The plan was not adopted for release 1.3, so each finding stays
with the trial, and the fix column says what the trial settings already
hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The north row's sample ports stand 506 to 798 um east of their
       pins, which lie on the die's north side where only the ring margin
       runs east to west. No route is shorter than 2.33 mm, the trial's
       run 2.35 to 3.89 mm, and ``smp_data[162]`` to partition 3 takes
       1.67 ns of the top's 1.544 ns share (slow, capacitance x 1.12).
     - serious
     - Open. Jog in the band on reserved Metal5 tracks with one repeater,
       and budget the north row's sample ports apart.
     - flat timing of the north row's sample pins at both corners
   * - F2
     - The 112 AXI wires fall 326 um through the 51.84 um gap, two to a
       place. ``s_axi_aresetn`` runs 313 um of Metal4 between data wires,
       and the repair reports a possible coupled swing of 0.64 to 0.68 of
       the supply on it. No sign-off check reads crosstalk.
     - serious
     - The trial's last run places the AXI clock and reset apart at the
       gap's west side on Metal4 and gives the reset twice the spacing.
       Not measured again.
     - the repair's coupling report at every stage
   * - F3
     - About 226 nets cross the column's west edge against about 284
       tracks, but the east pair's 186 pins drop into the band where the
       west pair's 114 nets pass. Global routing ends with 55 to 66 edges
       over capacity in the band at x 2,070 to 2,488 um, against 4 in
       release 1.2.
     - moderate
     - Open. The trial's last run holds the band to repeaters and leaves
       three of four rail stacks out of it, and still ends with 274 edges
       (section 21.9). The finding's 226 nets stand in no report. Run
       record "Arrangements of the outline at 62% utilization" (section
       21.9) lists the counts over each cut with their sources: 238 by
       arithmetic and 321 from T1's saved database.
     - ``scripts/check_overflow.sh``
   * - F4
     - The floorplan check gives 32.3% on the trial's placement, about 35%
       after repair. 62% would need at most 249,800 um2 of free rows,
       230,000 um2 less than this outline, and the band's rows alone are
       about 164,000 um2.
     - moderate
     - None in this outline. The row ``floorplan_rxbf_top_utilization``
       keeps the target open with the three arrangements.
     - ``make check-floorplan``
   * - F5
     - The partition's abstract had no ``SYMMETRY`` line, so a LEF reader
       allows only R0, while the top placed the north row MX.
     - moderate
     - The abstract now states ``SYMMETRY X Y``, and the floorplan check
       fails an orientation that the view does not allow.
     - ``make check-floorplan``
   * - F6
     - The cascade input pins at y 26 to 497 um stand beside partition 0,
       where no rows are, so its input register landed at x 1,306 to
       1,856 um, seven registers and 14 gates inside the buffer channel.
     - moderate
     - The trial's last run puts the cascade input on the west edge at the
       band, beside the west pair's scan ports.
     - flat timing of ``cas_in_*``
   * - F7
     - The die of 2,961.12 x 1,855.98 um is 5.4958 mm2, 4,200 um2 under
       the 5.50 mm2 goal; one more row gives 5.507 mm2.
     - minor
     - None. Any added height must be bought back in width.
     - the outline arithmetic of section 21.9
   * - F8
     - The diode step puts each partition input's diode one row beyond its
       pin. For the north row's sample inputs that place has no row, and
       legalization moved them up to 876 um.
     - minor
     - Open. The antenna check passed on the trial.
     - sign-off antenna check
   * - F9
     - On the routed trial the mean register arrivals are 2.853 ns (clk)
       and 2.716 ns (``s_axi_aclk``) at the slow corner, 0.137 ns apart
       against the specification's 0.10 ns.
     - minor
     - Open. Balance again on the extracted layout.
     - the clock balance report of the final layout
   * - F10
     - The plan moves ``rst_n``, ``test_mode``, ``scan_en`` and 38 scan
       ports off the north edge, where the integration notes place them.
     - minor
     - Open. The pin tables change with the floorplan. The floorplan
       check reports these ports on the trial.
     - ``make check-floorplan``
   * - F11
     - The outside share of an input budget is sized for 1.2 mm of wire,
       but the west pair's load-bus inputs come 1.45 to 2.06 mm from the
       column (``u_partition0/ld_data[0]``, 2,058 um, +1.35 ns).
     - minor
     - Open. State the budget for 2.1 mm or add a register stage in the
       band.
     - flat timing

5 Review of outline B
=====================

Outline B (specification, section 14) was reviewed before it could replace
the row of four. The reviewer had no part in the plan and got the
requirements, the plan with its layout settings, and the trial layouts of
the current sizes: the top's floorplan, placement and clock tree, a global
route that stopped with congestion and its reports, and the partition's
layouts and abstract. Trial 1's routed timing at an earlier size was given
as well. The layouts were read with a short script outside the project,
which counted the nets over each cut by pin and cell position, and the
clock-tree layout was timed at the slow corner with placement parasitics
and 5% derates. Track counts marked as arithmetic use the top's kept
shares of global routing (Metal2 50%, Metal3 65%, Metal4 to TopMetal1 85%).
No layout of the current sizes was routed, and no IR drop, crosstalk or
sign-off check was run on outline B.

The following cases held and give no finding. The die is 2,936.16 x
1,852.20 um (5.438 mm2, 1.585:1) and the partition 1,254.24 x 876.96 um
(1.0999 mm2), both as planned. The channels are 22.56 and 28.98 um. The
keep-out carries blockages on every layer, and no supply shape of the
floorplan enters it. The partition's 137 pins fit its edges (94 control
pins at 6.24 to 6.72 um, 43 sample pins at 11.04 to 11.52 um), and its
placed cells fill 62.4% of its rows. The top's 377 signal ports stand
169 south, 154 north, 27 west and 27 east. By arithmetic, a TopMetal2
strap over a partition column of both rows carries 3.8 mA (VDD) or 4.0 mA (VSS)
for two copies and drops 1.27 or 1.35 mV at its middle, so with the
ring's 2.6 mV the top stays within its 9.6 mV share. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Still stands. The north row's samples do not take the planned route
       (see also F13). All 42 sample paths of partition 3 run from the port
       to an input buffer at the banks' foot, up the column and west along
       the north margin, 2.49 to 3.85 mm (median 3.32 mm, along the
       buffers). Those of partition 1 run east along the strip before they
       turn north, 2.35 to 4.79 mm with up to seven repeaters. When the
       clock-tree layout is timed, the top's part after the external delay
       is 2.17 ns (``smp_data[139]`` to ``u_partition3/smp_data[13]``) and
       1.79 ns (``smp_data[74]`` to ``u_partition1/smp_data[32]``), against
       the share of 1.544 ns. The flat slack of +0.58 and +0.48 ns holds
       only because the partition's view asks for less than the 2.222 ns
       inside share. The slew at ``u_partition1/smp_data[32]`` is
       0.92 ns, and ``smp_valid`` reaches ``u_partition1`` with +0.40 ns
       and 0.91 ns of slew. The north margin carries 74 nets on about 101
       tracks
       and is at capacity from x 1,955 to 2,559 um.
     - serious
     - Fix the sample port buffers in the strip (F13). Route the north row
       on the TopMetal1 corridors of section 14.4 without repair on the
       wire from the buffer to the pin. State the north pins' outside
       budget in section 14.7 as the flat timing gives it, because the
       1.544 ns share holds on no north-row path.
     - flat timing of the north row's sample pins at both corners on the
       routed layout
   * - F2
     - No longer stands as worked. The port net of ``s_axi_aresetn`` runs
       32 um from its pin (Metal4, 2.40 um from each neighbour) to its
       input buffer at (2,578, 1,820) um and feeds only the two
       synchronizer flops. The twice-spacing rule has no widths (the
       router warns on every layer). Global routing dropped the rules of
       227 clock nets under congestion, so it is unknown whether this one
       holds once routing closes. No sign-off check reads crosstalk.
     - minor
     - Give the rule its widths, and read it back from the routed layout.
     - the repair's coupling report on the routed layout
   * - F3
     - Stands, and is worse. Global routing of the current sizes stopped
       with 792 nets that must cross the edge of the area (2,548.8, 0) to
       (2,936.2, 698.4) um against 573 tracks. The tightest gcell is at
       277% near (2,520, 864) um, and 7.5% of the die is above 100%. The
       congestion report lists 7,149 gcells over capacity: 2,594 vertical
       over the banks and their pin channel (10,397 tracks over), 1,070
       horizontal in the strip and ring margin (6,410) and 851 horizontal
       in the channel between the rows and its bands (3,078).
     - serious
     - F12, F13, F14 and F6 below. Size the column from a count of every
       net that passes it.
     - global route of the current sizes, ``scripts/check_overflow.sh``
   * - F4
     - Stands. The floorplan check reads 44.9% (section 14.2). The placed
       layout has 166,996 um2 of top cells on 336,176 um2 of real rows
       (49.7%). At 62% these cells would need the rows cut to
       269,350 um2.
     - moderate
     - None in this outline. Keep the miss in ``signoff/pending`` with the
       check's figure.
     - ``make check-floorplan``
   * - F5
     - Closed. The abstract states ``SYMMETRY X Y``, and the placed layout
       has the north row flipped (MX).
     - closed
     - None needed.
     - ``make check-floorplan``
   * - F6
     - Stands in a new place. The cascade input's registers
       (``u_cascade.input_sum[0]`` to ``[3]`` as read) stand in the banks' pin
       channel at x 2,714 to 2,737 um and y 176 to 225 um, 2.7 mm from
       their ports at y 6 to 38 um on the west edge. Their 27 wires get
       repeaters along the whole strip (``rebuffer863`` at (585, 28) um)
       and then climb the pin channel. Section 14.4 places this stage in
       the strip. Slack is +0.46 ns at ``u_cascade.input_sum[5]`` when the
       placement is timed.
     - moderate
     - Place and fix the input registers in the strip beside the west
       edge in the pin script, as the root gates are.
     - flat timing of ``cas_in_*``, and a placement check of the cells
       that the plan places
   * - F7
     - Stands in a new form. The ratio is 1.5852, 0.0012 above its bound,
       so one more row (1.5820) or 2.28 um less width (below
       2,933.88 um) fails. The area goal allows at most 33.28 um more
       width (2,969.44 um).
     - minor
     - None. Added height is not possible, and added width is bounded by
       33.28 um.
     - the outline arithmetic of section 14.1
   * - F12
     - The west pair's buses are repeated in the sample strip, not routed
       along the channel between the rows. Of the 188 connections at the
       control edges of partitions 0 and 1, 164 go to cells in the strip
       (two of them the root gates, the rest repeaters) and 24 straight to
       the column. The wires come down over partition 0 or the channel
       between the pairs, run east along the strip and climb the pin
       channel.
       175 nets cross x 2,450 um from strip pins to the column. The strip
       and ring margin hold 139.5 tracks by arithmetic and about 133 in
       the router's gcells, and the report shows 34 to 37 used against 21
       to 25 a gcell at x 2,070 to 2,500 um.
     - serious
     - Keep repair out of the strip for every net with a partition
       control pin: mark those nets ``dont_touch`` after placement, keep
       the partition outputs at 0.52 pF (section 14.3) and size the
       column's trunk drivers for 2.6 mm. Note that the channel and its
       bands then take about 235 nets at the column (171 now, plus the
       west pair's own 64) on 229 tracks by arithmetic and about 200 in
       the router, which is trial T1's result again. The bands must then
       widen to 47 um as at the 62% point of run record "Arrangements of
       the outline at 62% utilization", section 21.3.1 (292 tracks), or
       the channel needs rows, which is arrangement (b).
     - global route of the current sizes, and a count of repeaters on
       partition nets by region
   * - F13
     - The sample port buffers are not held in the strip. All 42 of
       partition 3's and 13 of partition 2's 42 stand in the column
       (``smp_data[115]``: port at x 1,806 um, ``input608`` at
       (2,759, 28) um, pin at x 1,806 um), so a south-row path of 40 um
       becomes up to 1.94 mm. The placer puts a port buffer where rows
       are nearest the middle of its pins, and only the root gates are
       placed by the pin script.
     - serious
     - Place and fix the 168 sample port buffers in the strip below their
       ports in the top's pin script, and leave the wires to the pins
       free of repair (F1).
     - a placement check that every sample port buffer lies within 40 um
       of its port
   * - F14
     - The pin channel between the bank stacks is the column's only
       vertical passage from the strip and the banks' foot. It measures
       82.50 um between the halos, not the 73.80 um of section 14.1,
       because the east stack's halo lies in the ring margin. It holds
       about 261 tracks by arithmetic and 14 gcell columns of 18 to 23
       tracks in the router. Each gcell column over the banks has one
       track, where run record "Arrangements of the outline at 62%
       utilization", section 21.3.4, counts about 64
       TopMetal1 tracks over the two stacks. Use reaches 33 to 35 a gcell
       column along the channel's whole height.
       Besides the banks' 240 to 300 nets it carries 87 nets from the
       strip to the column's foot, 108 from the strip to the column above
       the banks, and the clock trunk twice (F15). The 33.28 um that the
       area goal leaves (F7) would add about 105 tracks, about half of the
       excess.
     - serious
     - Apply F12, F13 and F15, which take about 170 nets out of the
       channel, and then count the channel again from a placed netlist.
       By arithmetic the banks' 240 to 300 nets and about 40 from the
       strip (the cascade input, the root-gate enables, ``smp_valid``)
       still meet only 261 to 300 tracks. Widening alone cannot close it
       within the area goal, so if the count stays over, the bank column
       does not fit the goal and the decision returns to the
       arrangements of that record.
     - global route of the current sizes
   * - F15
     - The clock tree runs through the congested cut twice and is long.
       Root gate 0 is 31 levels and 4.14 mm from the ``clk`` port: down
       the gap and the column, down the pin channel to the banks' foot at
       (2,701, 38) um and west along the strip. The core's registers are
       balanced by a branch that goes down to the banks' foot and back up
       (``root[0].enable`` at (2,685, 949) um, 40 levels). When the
       placement is timed, the core registers' mean arrival is 4.27 ns,
       the partitions' clock pins arrive at 2.48 to 2.93 ns and root gate
       2 at 1.82 ns. Root gate 2's enable register is clocked 2.44 ns
       after the gate and keeps +1.14 ns. On the paths of trial 1's routed
       timing the core registers arrive at 4.16 to 4.64 ns, against 2.01
       to 2.70 ns in outline A. The AXI clock needed
       10 delay cells for a gap of 3.428 ns, against the step's limit of
       12.
     - moderate
     - Enter ``clk`` on the south edge below the channel between the
       pairs, beside ``smp_valid``. Root the tree in the strip between the
       root gates, and give the long branch to the column, where the core
       registers stand. ``s_axi_aclk`` stays on the north edge. The
       integration notes must then give the 0.10 ns port skew between
       opposite edges.
     - the clock tree report and the clock balance log
   * - F16
     - The clock balance step stops when ``clk`` minus ``s_axi_aclk`` is
       below 0.10 ns, so it would pass a gap of -0.5 ns. It tests only the
       first corner, on placement parasitics, and only prints the fast
       corner (0.087 ns here). Section 14.4 asks for 0.10 ns both ways.
     - moderate
     - In an outline B copy of the step (the step of the row of four is locked), test
       the absolute gap at both corners and fail otherwise.
     - the clock balance report of the routed layout
   * - F17
     - The 32 partition scan ports over the channel between the pairs get
       their port buffers in the column. ``scan_in[0]`` at x 1,283 um on
       the north edge goes to ``input575`` at (2,560, 1,669) um, then to
       a repeater in the strip at (1,105, 36) um and to
       ``u_partition1/scan_in[0]`` at (713, 946) um. The wires run
       1.28 mm along the north margin (F1) and through the gap, and not
       down the channel between the pairs as section 14.4 says. At
       placement ``scan_out[0]`` keeps +0.51 ns of its 1.333 ns share.
     - moderate
     - Exclude the 32 nets from port buffering and repair, so that they
       run straight down the channel between the pairs, which has about 71
       tracks.
     - a placement check that chains 0 to 15 have no top cell, and flat
       timing of the scan ports in both modes
   * - F18
     - The gap carries 122 ports in 74.88 um, two to a place at 0.96 to
       1.44 um, and the 74 north-margin nets of F1 and F17 enter the column
       through it. Four TopMetal1 straps of 6 um stand in it: VDD at
       2,562.88 and 2,595.62 um and VSS at 2,582.88 um over the full
       height, and VSS at 2,615.62 um up to y 1,526.2 um. Each has rail
       via stacks on every other row. Section 14.5 plans one pair at the
       column's west edge, and the second pair, 32.74 um east of it,
       comes from the fill between the anchors.
       The congestion report lists 154 vertical gcells over capacity in
       the gap (173 tracks), with 10 to 23 tracks a gcell column and up to
       25 used.
     - moderate
     - Apply the fixes of F1 and F17, which take the 74 nets out. Drop the
       pitch-filling pair at 2,595.62 and 2,615.62 um from the gap.
     - global route of the current sizes
   * - F19
     - The successor of F8. The diode step placed 86 diodes and left 338
       partition input pins without one, among them every north-row
       sample pin and every control pin on the channel between the rows.
       Those nets run 2 to 4.8 mm (F1, F12). The kept antenna report of
       global routing, from an earlier run that reached detailed routing,
       lists 22 nets, among them ``u_partition1/smp_data[1]``.
     - minor
     - Open. Rely on the antenna repair, and list the nets that it
       changes.
     - sign-off antenna check
   * - F20
     - The partition's ``clk`` pin (x 627.21 to 627.51 um of the master,
       Metal4) lies under the partition's own VDD TopMetal1 strap (625.5
       to 631.5 um) and the top's 10 um TopMetal2 strap. The root gate's
       TopMetal1 wire therefore cannot come down onto it, as section 14.4
       says.
     - minor
     - Move ``clk`` to the middle of the next strap gap (x 647.4 um of the
       master) and shift the control pins east, or let section 14.4 say that the wire drops in the channel
       and jogs to the pin on Metal4.
     - the clock pin's route in the routed layout
   * - F21
     - The plan's text differs from its layout. In section 14.1 the die
       width is given as 2 W + 454.80 um (2,963.28 um), but the die is
       2 W + 427.68 = 2,936.16 um. Section 14.5 gives the taps as in
       section 11.2, but the floorplan places VDD at 277.38, 882.18,
       1,478.58, 2,083.38 and 2,658.33 um south and 277.38, 806.58,
       1,327.38, 1,856.58 and 2,385.78 um north. Section 14.6 gives 31
       clusters, five on ``s_axi_aclk``, and the placement placed 32,
       six of them on it. Section 14.2 cites the run record "Outline B",
       section 30.2, which is not among the run records.
     - minor
     - Correct the formula, the pin channel width (F14), the tap table
       and the cluster counts, and add the run record.
     - review of the specification against the floorplan and placement
       logs

The fixes taken after this review and their results are listed in the run
record "Outline B", section 30.5. F3, F4, F12, F14 and F18 stay open there,
and outline B is not the released layout.

6 Review of revision 1.6 (ECO 2)
================================

The four mends of revision 1.6 were reviewed on the patched RTL, the
specification and the change in metal, by cases worked cycle by cycle. In
the table below, cycle 0 is the ``clk`` cycle in which ``rst_n`` falls,
and edge n is the ``clk`` edge that ends cycle n - 1. The head bit after a
flush, the datapath enable, the late-arm bit, shift mode, the release
(the 110 flops leave reset at the first edge, two before the rest, while
``command_new`` is still held clear), the AXI reset alone and the BIST
controller's split reset gave no finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F22
     - ``u_registers.core_state`` is one flop that samples the
       asynchronous ``rst_n``, and it now drives the asynchronous clear of
       the 110 flops through nine leaves. A write to word A of bank 3
       stands at the macro in cycle 1 (``host_valid`` = 1,
       ``host_bank`` = 3). ``rst_n`` falls inside ``core_state``'s
       setup and hold window at edge 1. The flop goes metastable and
       its output swings part way before it settles to 1. The leaves pass
       the runt to ``host_bank[0]`` and ``host_address`` but not to
       ``host_valid``, so bank 2 stands at a clean write of address 0
       before edge 2 and makes it. ``core_state`` falls only at edge 2.
     - serious (rare)
     - The bank reset of revision 1.7 (specification, section 16): the
       110 flops and all of their fan-in in ``clk`` are cleared from a
       second two-flop synchronizer of the assertion, which samples the
       synchronized core reset, so no flop that samples ``rst_n`` reaches
       a bank macro input.
     - ``make check-bank-inputs``; its self-test fails on revision 1.6,
       where it finds ``core_state``, a first stage, clearing the 110
       flops
   * - F23
     - The order of two untimed paths is assumed. The delay from
       ``rst_n`` to ``core_state``'s D pin is bounded only by the port's
       ``set_max_delay`` of 3.333 ns. The delay through the reset
       synchronizer, ``core_release``, the core reset tree and the
       sequencer's state flops to ``host_valid``'s D pin has no bound. With
       2.5 and 2.0 ns, both allowed, take a write to bank 2 refused in
       cycle 0 because the sequencer holds that pair. ``rst_n`` falls
       2.0 ns before edge 1, so ``bank_busy`` and ``refused`` fall and
       ``bank_access`` rises inside the window of edge 1, while
       ``core_state`` keeps 1. ``host_valid`` takes 1, and ``host_bank``
       and ``host_address`` take a mix of old and new bits. At edge 2 the
       mixed bank is accessed at the mixed address, a write if
       ``host_write`` took 1, and ``core_state`` falls only then.
     - serious until measured
     - The bank reset of revision 1.7 (specification, section 16): no
       register that a core reset clears at once reaches a bank macro
       input, so the order of the two paths no longer decides an access.
     - ``make check-bank-inputs``; its self-test fails on revision 1.6,
       where it finds 170 registers of the 110 flops' fan-in cleared from
       ``core_release``
   * - F24
     - The run record states that the path from ``core_state`` through
       the reset pins to the macros is timed as any other. The timing
       analyzer keeps clear and preset arcs disabled by default
       (``sta_preset_clear_arcs_enabled`` reads 0), and no script of
       revision 1.6 enables them, so only recovery and removal at the 110
       flops are checked. A tree whose clear reaches a macro pin after
       edge 2's setup time passes sign-off.
     - minor
     - The clear timing check: it enables the clear arcs and times every
       path through them to a bank macro input at the fast and slow
       corners, with the capacitance scaled as sign-off scales it.
     - ``make check-clear-timing``; its self-test fails on revision 1.6,
       where it finds 32 BIST data pins late at the slow corner, at most
       by 0.577 ns
   * - F25
     - The README states release 1.5 and does not mention revision 1.6,
       ECO 2, its status, targets or open items.
     - minor
     - State revision 1.6 in the README with its open items, F23 among
       them.
     - reading of the README against the run record "ECO 2 in metal"

F25 is closed by the README of release 1.6. Both checks pass on revision
1.7 (run record "ECO 3 in metal"). No simulation with cell delays was run
for F22 to F24.
