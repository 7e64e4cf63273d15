.. ======================================================================
.. 07-whole-signoff.rst
.. First whole sign-off runs of both levels
.. ======================================================================

===============================
7 Whole sign-off runs
===============================

7.1 Partition
=============

The first whole run of the partition, on the final layout of commit
``aabf574``, failed two checks besides the mutants:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 15 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  mutants      0 of 2 items passed, 544 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The partition's scan outputs were not gated, so ``test_mode`` was read by
nothing. Each chain now ends in an AND with ``test_mode``, as the top's own
chains do (commit ``9661177``). The second run then failed
``electrical:port_buffers``, since the AND drove the pin itself. A buffer
now stands between the gate and each pin (commit ``b7db762``). Making
``test_mode`` constant in the flow's constraints also removed the clock
arcs of ``scan_out`` from the partition's views, which the top's run found
(section 7.2), so the flow leaves it free and cuts only its feed-through
to the scan outputs.

7.2 Top
=======

The first whole run of the top (commit ``b7db762``) failed five checks:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 16 s
           fail other/rst_n: rst_n, s_axi_aresetn: matches no crossing that an earlier entry has not taken
   FAIL  antenna      0 of 1 items passed, 18 s
           fail nets: 2 nets break an antenna rule: net584 on Metal4 at u_partition2/scan_in[2] (ratio 217.98, at most 200.00), net598 on Metal4 at u_partition2/scan_in[1] (ratio 209.52, at most 200.00)
   FAIL  electrical   15 of 19 items passed, 32 s
           fail capacitance/shift/slow_1p08V_125C: 4 pins over; worst _04695_/X 394 fF (at most 300), _04703_/X 335.1 fF (at most 300)
           fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[17], scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more
   FAIL  constrained  18 of 19 items passed, 48 s
           fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   FAIL  levels       0 of 1 items passed, 0 s

The causes and fixes (commit ``8c715df``):

- The crossing entry for shift mode matched nothing, because that mode is
  not searched for crossings. It was removed.
- The router's antenna repair left two long scan inputs into a partition
  over the ratio. Every partition input now gets a diode beside its pin
  before global routing (``flow/rxbf_top/diodes.tcl``, 424 diodes).
- The top's RTL gated the partitions' scan outputs with an AND that drove
  the pins across the top region. In the flow ``test_mode`` is constant,
  so repair never saw those nets, and in shift mode they carried up to
  394 fF. The partitions gate their own outputs since section 7.1, so the
  top's AND was removed, and every stitched chain now starts at a buffer
  beside its input pin.
- The unconstrained scan outputs followed from the partition's views
  (section 7.1).

The second run (commit ``9d659e0``) passed all but one of these and found
that ``scan_out[0..15]``, now driven by the partitions, had no output delay
in functional mode. They keep the shift share of the period, 1.333 ns, in
the SDC and in the top's configuration (commit ``bc66dd2``).

The same run measured the top's power without the partitions, since their
Liberty views carry no power. The top's configuration now adds each
partition's full-load power to the top's grid, and both levels take power
over the steady window that each bench run prints, rather than over the
whole run with its register loads.

7.3 Equivalence of the top
==========================

The top's proof had stayed undecided at ``u_sequencer.tag_issue[0]``. The
sequencer read ``next_channels`` with a four-bit index over twelve
channels, so indices 12 to 15 gave an unknown bit, and the checker could
not show by induction that the weight job never reaches them. Those
indices now read as an unused channel (commit ``8c715df``), and the routed
top is proved equal to the RTL in 14 s. A checker setting that let every
unknown bit of the RTL take any value also passed, but was not kept,
because it would hide a real unknown.
