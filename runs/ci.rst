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
