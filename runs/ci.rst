Continuous integration runs
===========================

First end-to-end run
--------------------

The first run of ``.ci/run`` on a landing failed after 1,787 s. It ran its steps one after another,
and the flow through global placement stopped on its own check of untimed endpoints:

.. code-block:: text

   Warning: There are 9 unconstrained endpoints.
     u_clk_reset.stage[0]$_DFF_P_/SI
     ...
   Error: global_place.tcl, 82 the constraints leave paths untimed

The nine pins are the scan inputs of the chains' first flops, which ``func`` reaches only from the
cut ``scan_in`` ports. The stage now leaves out exactly the input pins on the nets of the nine
``scan_in`` ports, found by query, and still stops on any other untimed endpoint, unclocked register
or loop (placement record, "Scan port budgets in the wrong mode").

Two further faults showed once the steps were run by hand on a copy:

* ``make check-floorplan`` named the placed database as a prerequisite, so on a fresh build folder it
  ran the whole placement stage as well. CI now names the global-placed database on the command line.
* The keep-out item failed on the global placement, which is not legalized, with 141 cells inside
  the 1 um keep-out around the arccos SRAMs. On a global placement the item now judges the rows,
  which are cut under every macro and its keep-out, and names the cells as not judged.

The flow through global placement takes most of the time, so it now starts in the background and
runs beside the tests and the bench sign-off.

Clean-clone run
---------------

A fresh clone with an empty ``HOME`` and an empty build folder ran ``.ci/run`` at eight threads to
``ci: PASS`` in 23 min 47 s. Other flow runs were using about 20 threads of the 15 cores at the same
time, and CI ran at a lower priority, so the time on an idle machine will be shorter.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make test`` (model, cases, unit benches, bench)
     - pass
     - beside the flow
   * - ``signoff --only lock,design,bench,mutants``
     - PASS, mutants 2 of 2 items
     - 10 s design, 50 s bench, 145 s mutants
   * - flow through global placement
     - pass, 9 chains (8 on ``clk``, 1 on ``ring_clk``)
     - about 23 min, of which global placement 20 min
   * - ``signoff --early`` on ``4_1_gpl.odb``
     - PASS lock, placement, constrained, exceptions, sdc
     - 55 s
   * - ``make check-floorplan`` on ``4_1_gpl.odb``
     - CHECK FLOORPLAN PASS
     - 20 s

Coverage joined CI at RTL freeze. A second clean-clone run, with coverage in it and the routed
flow stages in the repository, passed in 21 min 32 s: bench 54 s, coverage 79 s and mutants 140 s
beside the flow, then the early sign-off and the floorplan check.

A third clean-clone run, on a new machine with an empty ``HOME``, ran at six threads
(``CI_THREADS=6``) beside a full ``make signoff`` at eight, and passed in 24 min 14 s: the bench's
12 runs in 28.5 s, coverage 87 s and mutants 160 s beside the flow, then the early sign-off and the
floorplan check. Global placement is still most of the time, so CI stays above its 20-minute aim.

Closure runs
------------

Global placement was most of the CI time. Its log showed where: the region-guided pass and the
first Nesterov iterations took about 3.5 minutes, and each of the timing-driven pass's two
reweightings then rebuffered every driver of the block before weighting the nets:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 206, overflow: 0.634, keep resizer changes at: 0, HPWL: 210253989
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
            0 |     +0.0% |       0 |        0 |     82738
         8200 |     +0.3% |      46 |      497 |     74538

Each reweighting took 15 to 19 minutes. On the closure netlist, with three placements running side by
side from the same floorplan and grid, the stage took 45 minutes with both reweightings, 22 with one
at 64% overflow, and 3 with none. Placement's repair then gave:

.. list-table::
   :header-rows: 1

   * - Second global placement pass
     - Global placement
     - Placed WNS at SS
     - TNS
     - From ``dac_stall``
     - From the tap registers
   * - timing-driven, two reweightings (previous flow)
     - 45 min
     - +5.6 ps
     - 0
     - +98.7 ps
     - +27.4 ps
   * - timing-driven, one reweighting at 64%
     - 22 min
     - +10.0 ps
     - 0
     - +120.0 ps
     - +31.9 ps
   * - wire length only (the flow now)
     - 3 min
     - +7.4 ps
     - 0
     - +73.4 ps
     - +20.8 ps

The flow now places for wire length in that pass, with no loss of placed WNS against the previous
setting. With placement down to minutes, ``make test`` became the longest step of a clean-clone run
of commit 075700c: its benches ran one after another for 27.5 minutes beside the flow, and that run
was stopped there. CI now starts the sign-off of the lock, design, bench, coverage and mutants in the
background and runs ``make test`` with half the CI threads as jobs.

A clean clone of commit ef5cdca, with an empty ``HOME`` and an empty build folder, then ran
``.ci/run`` at eight threads to ``ci: PASS`` in 974 s (16 min 14 s). A full ``make signoff`` was
running its global routing at eight threads beside it, so the machine was not idle.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - flow through global placement
     - pass, 9 chains, starting utilization 52.25%
     - 13 min 15 s, of which synthesis 6 min 40 s and global placement 2 min 40 s
   * - ``make test``, 4 jobs
     - pass, bench 12 of 12 runs
     - beside the flow
   * - ``signoff --only lock,design,bench,coverage,mutants``, 4 threads
     - PASS design, bench, coverage, mutants (lock not applicable in a clone)
     - bench 243 s, coverage 347 s, mutants 550 s, beside the flow
   * - ``signoff --early`` on ``4_1_gpl.odb``
     - PASS placement, exceptions, constrained, sdc
     - about 3 min
   * - ``make check-floorplan`` on ``4_1_gpl.odb``
     - CHECK FLOORPLAN PASS
     - under 1 min

Release 1.2
-----------

A clean clone of commit 748377f, with an empty ``HOME``, ran ``.ci/run`` at eight threads to ``ci:
PASS`` in 968 s (16 min 8 s), beside the 1.2 GHz grade's ``signoff run --release`` at seven jobs.
Synthesis of the 1.125 GHz grade's ``FAx1`` build took 410 s (release 1.1's gate-built trees: 356
to 463 s of ABC alone). ``make test`` now also runs the unit benches of the tree units in the
1.2 GHz build. The run is within the 20-minute aim on this commit; the earlier clean-clone runs of
release 1.1 took 20 to 25 minutes.
