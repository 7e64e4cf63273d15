.. ======================================================================
.. 09-top-global-route.rst
.. Trials on the top's global-route overflow
.. ======================================================================

==================================
9 Global-route overflow of the top
==================================

Global routing of the top ends with 20 gcell edges over the capacity that
the router is given, none of them short of real tracks, and detailed
routing then leaves no violation. The project gives the router 35% of
Metal2's tracks and 50% of Metal3's (``flow/common/fastroute.tcl``), so
that it leaves the pin access to the detailed router. The tightest area is
at the pin edge of the second bank SRAM, where the memory's obstruction
leaves few tracks in the gcell that holds its pins. The router reported
19 edges over by 20 tracks in all, each with free tracks left, and the
tightest gcell, at (1195.2, 1713.6) um, at 89% of what detailed routing
can fill. The router's own lines are in "Layout log excerpts",
section 1, under the tools.

Three trials were made on the layout of commit ``037fe31``, in a copy of
the checkout. None was kept, and the top stays as built.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over capacity
     - Setup WNS, slow (ns)
     - Outcome
   * - As built
     - 20
     - +0.644
     - kept
   * - Pin halo of the bank SRAMs 30 um (was 10)
     - 16
     - +0.240
     - the crowding moved to the partitions' north edge
   * - Top keeps 50% of Metal2 and 65% of Metal3
     - 8
     - +0.644
     - still at the SRAM pin edge
   * - Top keeps 80% of Metal2 and Metal3
     - 1
     - +0.611
     - one edge left in the gcell of the SRAM pins

A fourth trial moved the bank SRAMs down onto a gcell boundary, so that
their pins would fall in a free gcell, and stopped in the power grid step,
because the rows above the memories were not cut. The overflow
stays open. It is a shortage of the router's reduced capacity only, and
the sign-off routing check of the top passes.
