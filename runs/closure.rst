Closure pass
============

Four changes followed the release run of commit a6aeb6b, each with a report or review finding as its
reason: the cause of the thin setup margin at SS, the always-zero carry registers of review finding
P4, the outline fixed at RTL freeze, and the CI time. They went through one full pass, ``make
signoff`` from a clean clone of commit 075700c at eight threads (row ``signoff_closure`` of the run table).

Setup margin into the SRAMs
---------------------------

The release run's worst ``func`` path at SS had +0.2 ps. It started at ``g_lane[5].u_arccos.out_valid``
and ended at an address pin of lane 3's arccos SRAM. No register was shared between lanes: the
synthesized netlist holds eight ``g_lane[k].u_arccos.out_valid`` flip-flops, one in each lane, as it
does for every other stage valid bit. The path crossed lanes through the design's own standby gate.
Every unit's busy bits, all eight lanes included, were ORed into the pipeline-empty signal, which
the configuration registers turned into the access status and the memory select, and the select
chose each arccos SRAM's address between the ring's and the datapath's:

.. code-block:: text

   out_valid (lane 5) -> pipeline_empty -> quiet -> status -> perform -> arccos_memory_select[3]
     -> memory_index mux -> g_lane[3].u_arccos.u_sram.u_macro/addr_in[2]

Two RTL changes remove the path. The standby checks (memory access, set-up writes, the start of a
load) read a register, ``drained``, loaded with the pipeline's emptiness and cleared by a beat that
transfers, so the lanes' valid bits end at a register. Each SRAM's address now follows the
datapath's or the loader's own read enable, and takes the ring's address whenever neither reads,
since a ring access never meets such a read. The memory select drives only the SRAM enables. An
access is now served one cycle after the pipeline empties, which the interface description states.
The change was reviewed like the plan (design review, review of the closure changes), and ``make
test`` passed all 12 bench runs on it.

At placement the worst setup slack into any SRAM input pin became +120.0 ps, on the stall path into
an arccos address. ``make routed-checks`` now reports that figure on its own line:

.. code-block:: text

   check_paths: INFO worst setup slack into the SRAM pins       19.9 ps, at g_lane[0].u_arccos.u_sram.u_macro/addr_in[2]
   check_paths: PASS worst setup slack from dac_stall           19.9 ps, limit 0 ps at SS
   check_paths: PASS worst setup slack from tap registers       41.2 ps, limit 0 ps at SS
   check_paths: INFO worst setup slack into the CORDIC stages     17.3 ps, at g_lane[3].u_cordic.g_stage[0].g_fold.u_stage.y_out[11]$_DFF_P_/D

The remaining path into an SRAM is the stall's, which must reach every lane's held-segment select in
the cycle it arrives. The worst ``func`` path at SS is now the symbol history's broadcast from the
input unit to the FIR lanes (``u_input.history[1]`` to a lane 6 compressor register, +3.9 ps in the
flow's own extraction), which the SRAM views do not touch.

Always-zero carry registers
---------------------------

The P12 registers keep carry bits 30 to 6 of each arm product, as the arm carry record planned. The
first synthesis fell from 81,001 to 80,472 cells and from 7,682 to 7,555 flip-flops (the drive units
from 17,690 to 16,823 cells and 1,056 to 928 flip-flops, the configuration registers gaining one).

The two ECO faults that stopped the earlier pass were fixed at their causes:

- The ``func`` round left hold at FF 0.3 ps short because its repair judged the buffers on global
  route estimates, and the round ended after one repair. make now runs up to three ``func`` passes,
  each on the extraction of the previous pass's database, until setup, hold at SS and FF, slew and
  capacitance are met.
- The ``shift`` round's detailed routing stopped on ``clk_branch_lanes_net11343`` (DRT-0206), a
  clock trunk net whose wires the round had not removed. The failed database was lost with the
  machine that ran it, so the edit that disturbed the net could not be read back. The router rips
  up and reroutes untouched neighbours, clock trunks included, around new and resized cells. The
  round now catches a routing stop, removes the wires of every net that the router names as broken
  (DRT-0206) or unreachable (DRT-1231), and routes again, at most twice.

In this pass one ``func`` pass met every slack, and the ``shift`` round found nothing to repair, so
neither the second pass nor the reroute of broken nets was exercised:

.. code-block:: text

   ECO func pass 1 on 6_route
   ECO func on the routed database: setup at SS 3.9 ps (TNS 0.0 ps), hold at SS 27.4 ps, hold at FF 9.9 ps
   ECO func: 1 pins over their slew or capacitance limit
   ECO func: 3 cells added, resized or moved
   ECO func: 0 violations left by the router
   ECO func after the repair: setup at SS 3.9 ps (TNS 0.0 ps), hold at SS 27.4 ps, hold at FF 9.9 ps
   ECO shift on the routed database: setup at SS 623.7 ps (TNS 0.0 ps), hold at SS 27.4 ps, hold at FF 10.3 ps
   ECO shift: no path fails, so the database stands unchanged

The mutation runs were repeated on the changed RTL. The default draw caught 30 of 30 and 20 of 20
(one mutant proved equivalent and replaced). The draw of seed 2 caught 29 of 30 and 20 of 20, with
four proved equivalent and one survivor, the reset term of the history clock gate (``enter || rst ||
clear`` with ``rst`` removed). With that mutant a reset no longer clears the
symbol history. ``make formal`` now proves by induction that after a reset no beat enters the
history, and the symbol input's valid bit stays low, until the load's clear has zeroed it; the only
readers of the history are the FIR lanes' P1 registers, gated by that valid bit, which was read
from the RTL and not proved. The two survivors of the earlier draw in the product tree's low columns
are gone with the carry registers.

Fixed outline
-------------

The floorplan drew the die from the netlist's cell area, so the smaller netlist would have shrunk
it. The die is now the frozen 191.16 x 127.44 um (24,361.4 um2) with the core 2.16 um inside it. The
floorplan check compares the flow setting and the database with that outline. The starting
utilization is 52.25% (cells 10,965.3 um2 and macros 1,053.4 um2 in a core of 23,003.7 um2), within
a point of the specification's 53%.

CI time
-------

The CI record gives the cause and the runs: the placer's timing-driven rebuffering took most of
global placement, and without it placement's repair closed the same netlist at a better WNS than
before. A clean-clone ``.ci/run`` then passed in 16 min 14 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, a6aeb6b
     - Closure pass, 075700c
   * - Worst ``func`` setup slack at SS, TT, FF
     - +0.2, +151.1, +219.7 ps
     - +3.9, +152.5, +219.3 ps
   * - Worst ``func`` hold slack at SS, TT, FF
     - +24.0, +13.2, +8.2 ps
     - +27.4, +15.7, +9.9 ps
   * - Worst setup path at SS
     - ``g_lane[5].u_arccos.out_valid`` to lane 3's arccos SRAM ``addr_in[2]``
     - ``u_input.history[1]`` to a lane 6 FIR compressor register
   * - Worst setup slack into an SRAM pin, from ``dac_stall``, from the tap registers
     - +0.2, +13.6, +23.0 ps
     - +19.9, +19.9, +41.2 ps
   * - Cells and flip-flops at synthesis
     - 81,001 and 7,682
     - 80,472 and 7,555
   * - Placed cells, cell area, routed utilization
     - 93,049, 12,269 um2, 58.3%
     - 92,603, 12,172 um2, 57.8%
   * - Clock insertion at SS, TT, FF
     - 277.9, 220.6, 192.0 ps
     - 277.7, 220.9, 190.9 ps
   * - Clock skew at SS, TT, FF (with the clock gates' pins)
     - 46.7, 35.2, 30.6 ps (80.4, 60.4, 50.7 ps)
     - 43.6, 30.4, 23.7 ps (71.2, 52.5, 42.0 ps)
   * - Static IR drop, VDD and VSS
     - 1.62% and 1.51%
     - 1.63% and 1.51%
   * - Power at TT on the workload
     - 47.35 mW
     - 47.52 mW
   * - Wire length
     - 438,177 um
     - 427,581 um
   * - CI, clean clone
     - 24 min 14 s at six threads
     - 16 min 14 s at eight threads

The SRAM, power and drop figures rest on the SRAMs' typical-only views and are estimates. Signoff
counts 80,463 cells in the synthesized netlist, where the flow's unit report counts 80,472 with the
tie cells.

Verdicts
--------

``make signoff`` ran every stage from synthesis to the views in 4 h 25 min, beside other runs for
most of it, and its own checks passed: ``ROUTED CHECKS PASS``, ``SCAN SHIFT PASS`` and ``XSTATE
PASS``. As soon as the final database and GDS were written, ``signoff run --record`` ran on them
beside the make's own checks, gave ``SIGNOFF PASS field_mapper: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record`` and renewed ``runs/signoff.csv``. The make's own
sign-off run, started later on the same database, reached its ``record`` check after that and
compared the run with the renewed record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: every step passed

The lock check is not applicable in a clone without the locked limits beside it. The release run on
the same database is in the release record.

What was not done
-----------------

The setup margin at SS is +3.9 ps against the +15 ps aimed at. One attempt, at the SRAM paths'
cause, was made; the next paths, the symbol history's broadcast to the FIR lanes and the CORDIC's
first stage (+17.3 ps), were not shortened. No bench run covers the clear-cycle ``STATUS`` read or a
guarded write in the first cycle after the pipeline drains.
