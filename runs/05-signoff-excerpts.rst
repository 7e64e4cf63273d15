.. ======================================================================
.. 05-signoff-excerpts.rst
.. Excerpts of the partial sign-off runs
.. ======================================================================

============================
Partial sign-off runs
============================

The sign-off command has so far been run in part, as CI runs it. No whole
run has been made, so no level is signed off. The excerpts below are from
the CI run on commit ``d7c18eb``.

Function checks of the top, with mutants:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 28 s
   OPEN  mutants      1 of 2 items passed, 264 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/rxbf-build/ci/function_rxbf_top/mutants/mutants.
   figures: bench_beam_samples_per_kcycle=667 bench_cascade_latency_cycles=3 bench_power_from_ns=98443 bench_power_to_ns=1.2536e+05
   SIGNOFF PARTIAL rxbf_top (not signed off): 3 passed; open: mutants; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macro

Early check of the top on its placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 5 s
   PASS  sdc          21 of 21 items passed, 5 s
   figures: timed_endpoints=9455 exceptions=8 excepted_endpoints=22 max_delays_ns=3.333

Early check of the partition on its placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 17 s
   PASS  constrained  19 of 19 items passed, 17 s
   PASS  sdc          20 of 20 items passed, 17 s
   figures: timed_endpoints=27506 exceptions=2 excepted_endpoints=0

The mutants check was open at 21 of 30 caught in that run. The bench's
irregular-term and steered cases then raised it to 24 of 30 (80%), which
still stands in the pending list with its survivors.
