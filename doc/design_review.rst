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
