.. ======================================================================
.. 06-clock-balance.rst
.. AXI clock balanced to the core clock at the top
.. ======================================================================

==============================
6 AXI clock balance at the top
==============================

6.1 Cause
=========

The top's core registers are balanced to the partitions' leaves, which lie
about 1.4 ns behind each partition's clock pin. The AXI clock drives only
the 166 registers of the AXI chain, so the tree builder gave it a small
tree of its own. After routing, from commit ``5a07a32`` with the partition's
clock-tree views, the report of the routed top read:

.. code-block:: text

   Clock clk
      2.72 source latency root[3].enable$_DFF_PP1_/CLK ^
   Clock s_axi_aclk
      0.63 source latency u_axi_reset_sync.stage2$_DFF_PN0_/CLK ^
   corner slow  setup wns  -0.041 tns    -0.041  hold wns   0.226

The mean arrivals differed by 1.79 ns, against the 0.3 ns that the clock
plan allows between ``clk`` and ``s_axi_aclk``. The one failing endpoint
was the test enable of a root gate. The flow timed ``scan_en`` from the
registers' mean arrival, and the root gates are clocked 2 ns earlier.

6.2 Fix
=======

A step after the tree (``flow/rxbf_top/clock_balance.tcl``) measures both
mean arrivals with the constraints' own procedure and puts delay cells at
the root of the AXI clock, one at a time, until the gap is under 0.1 ns. It
took two ``sg13g2_dlygate4sd3_1`` and one more. The chain is kept from
repair. In the flow, ``scan_en`` is now given the core period from the mean
arrival, because it settles a whole shift cycle (50 ns) before a capture.
The partition's timing views are now written from its final layout and
SPEF, one corner in each session.

6.3 Result
==========

The figures below are from the routed top at commit ``aabf574`` (flow
estimate, four threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk - s_axi_aclk, slow (ns)
     - 1.792
     - 0.052
   * - clk - s_axi_aclk, fast (ns)
     - not measured
     - 0.040
   * - Setup WNS, slow (ns)
     - -0.041
     - +0.632
   * - Hold WNS, fast (ns)
     - +0.090
     - +0.100

The sign-off command's clock check of the top then passed at every corner
(run record "Whole sign-off runs"). In the layouts of that run, whose tree changed
with the diodes and scan buffers, the step took six cells and left
0.064 ns at the slow corner and 0.019 ns at the fast one. The skew between the two clocks is not a figure
of that command; it comes from the step's own log.
