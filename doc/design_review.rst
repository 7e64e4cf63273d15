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
     - None in this outline. The row ``floorplan_rxbf_top`` keeps the
       target open with the three arrangements.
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
