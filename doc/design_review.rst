Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part
in it, and again in a second round that worked new cases through it. Each finding below was shown
with a failing case. The fix is in the specification, and the last column names the bench run
(``+test=...`` in ``design.json``) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A stall arrives while beat B is in the SRAM output stage and beat C presents its address. With
       the read enable low the fakeram model makes ``rd_out`` unknown, and with it high the SRAM
       latches C's address, so B's codes are wrong after the stall. A stall during the tap load loses
       a tap word the same way.
     - The arccos read enable follows valid, and at a stalled edge the lane presents the held beat's
       segment again, so the SRAM reads the same word. The SRAM models give unknown data after an edge
       with ``ce_in`` low. The tap loader runs with the pipeline empty and ignores the stall.
     - ``stall``, ``stall_each`` (a one-cycle stall with a valid beat in every stage, P10 included,
       and a stall during the tap load)
   * - R2
     - high
     - The master addresses node 1 with hop count 1. Node 0 decrements it to 0, node 1 serves it and
       forwards 0, and nodes 2 and 3 serve it again.
     - Every node decrements every frame's hop count, the serving node included, so a served frame
       leaves with 255.
     - ``ring`` (a served frame returns with 255, other counts pass with only the decrement)
   * - R3
     - high
     - With a toggle handshake, ``rst_n`` alone during a ring write makes the ``clk`` side perform a
       write already reported as failed, and ``ring_rst_n`` alone performs an access with no frame.
       Waiting for the acknowledge instead blocks the ring for as long as ``rst_n`` is held.
     - Four-phase handshake, served only after the request was seen low since the last reset of
       either domain. Each reset is synchronized into the other domain, the ring side withdraws and
       returns the reset status, and the ring-side payload registers have no reset. ``rst_n`` lasts
       at least three ``ring_clk`` periods.
     - ``reset_ring``, ``reset_both`` (each reset in each cycle of a transfer)
   * - R4
     - high
     - The stall gates the clocks of registers that reset synchronously. With ``dac_stall`` held high
       through a reset no gated register sees an edge, and old beats reach the gearbox afterwards.
     - The synchronized reset opens every pipeline clock gate, and ``dac_valid`` is low in reset
       whatever ``dac_stall`` does.
     - ``reset_clk`` (reset inside a long stall), and the four-state Icarus simulation with
       ``dac_stall`` at 0, 1 and X through a minimum-length reset, on the synthesized and the final
       netlist (``make xstate``, ``make scan-xstate``)
   * - R5
     - medium
     - ``sym_ready`` set at edge k and the synchronous reset at k + 1 let the framer count a transfer
       while the skid buffer clears.
     - Three-stage reset synchronizer. The port registers go low one cycle before their domain
       enters reset and return one cycle after it leaves.
     - ``reset_clk`` (``sym_valid`` held high through reset, a beat offered in the first cycle after
       reset, and a one-cycle ``rst_n`` pulse in full-rate traffic)
   * - R6
     - medium
     - A ring read of an arccos SRAM in run needs the port that the lane uses in every cycle.
     - The ring reaches either memory only in standby with the pipeline empty, and any other memory
       access returns the busy status.
     - ``ring`` (a memory read and write during full-rate traffic return busy, the output still
       matches and ``samples_per_cycle`` stays 8)
   * - R7
     - high
     - Three or four micro-rotations a stage miss the 889 ps period by 170 to 730 ps at SS.
     - Two micro-rotations a stage, six CORDIC stages, twelve iterations derived from the finest
       code that the gain register allows.
     - Routed setup slack into the CORDIC stages, +17.3 ps at SS in the closure pass
       (``make routed-checks``)
   * - R8
     - high
     - The unit table summed wrongly and the 153 by 102 um core came to 57% utilization.
     - Corrected table. The first synthesis sets T and the core.
     - First synthesis with cells by unit, and placed utilization from the floorplan check
   * - R9
     - medium
     - SRAM clock-to-output plus the interpolation multiply and add come to about 1,010 ps at SS.
     - The SRAM word is registered at the end of P10 and interpolation takes P11.
     - Setup slack from the arccos SRAMs' read data, +286.9 ps at SS routed in the closure pass
       (``make routed-checks``, an estimate on the SRAMs' typical-only view)
   * - R10
     - medium
     - A tree of the kit's small buffers reaches about 450 ps of insertion at SS against a cap of
       350 ps.
     - Trunk and top levels built by script from large buffers, with the clock gates as the last
       level.
     - Clock tree of the closure pass, ``make routed-checks``: insertion 277.7, 220.9 and
       190.9 ps and skew 43.6, 30.4 and 23.7 ps at SS, TT and FF
   * - R11
     - low
     - M6 and M8 both run horizontally, so the M8 and M9 mesh may not reach the lower grid.
     - Vertical M7 straps join the M6 and M8 straps. The first fix, via stacks from the M5 straps
       to M8, left M6 landings as tall as the M8 straps, which the deck forbids (M6.W.2), and a
       drop of 4.4% at the arccos SRAMs.
     - Power grid build, the supply check in CI, and the closure pass's sign-off: drop 1.63% on
       VDD and 1.51% on VSS, and no M6.W.2 marker

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - One real tap and symbols alternating between +3 and -3 give phases exactly half a turn apart.
       A two's-complement wrap turns both +1/2 and -1/2 into -1/2, so one step carries and the other
       does not, and the drives turn by two turns a beat instead of alternating.
     - A difference of exactly half a turn gives no carry, and only larger differences change the
       turn count.
     - ``rotation`` (the alternation case, in which the codes must not drift)
   * - S2
     - high
     - A node released from ``ring_rst_n`` in the middle of a passing frame takes a payload byte as a
       hop count and may serve the tail, or pass it with a hop count of zero to the next node.
     - A frame starts only after a cycle with ``ring_in_valid`` low, as seen out of reset, and a
       kept frame of any length other than nine bytes is discarded.
     - ``reset_ring`` (release at every byte of a passing frame)
   * - S3
     - high
     - The ``clk`` side acknowledges a read, and ``rst_n`` clears its read data before the ring side
       sees the reset, so the ring side copies cleared data with the ok status.
     - The read data and status registers have no reset and load only when a request is served.
     - ``reset_both`` (``rst_n`` in each cycle of a ring read)

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - medium
     - A ``sym_ready`` computed from the occupancy after the edge depends on ``dac_stall`` and adds the
       skid buffer to the most critical input path.
     - The next ``sym_ready`` counts the beats that would be held if the pipeline did not advance,
       which needs the plan's two entries and no stall term.
     - ``stall`` and ``workload`` (no loss, full rate)
   * - D2
     - medium
     - With the history, previous phase and turn count kept across runs, the codes of a run depend on
       every earlier run, so no reference can be given per run.
     - A run start clears them, as a reset does.
     - ``tapset`` (two runs in a row against independent cases)
   * - D3
     - medium
     - A gain or bias write in run takes effect at a beat that depends on the crossing's timing, so the
       codes around it have no single expected value.
     - Writes other than ``CONTROL`` need standby with the pipeline empty, and return busy otherwise.
     - ``ring`` (writes in run return busy and change nothing)
   * - D4
     - low
     - A symmetric fold threshold of 2 turns lets N reach 2, so a lane's arm phase can reach 7.25 turns,
       outside the default drive range.
     - N is kept between -2 and 1 by folding at 2 and at -3.
     - ``rotation``

Findings of the physical design
-------------------------------

The changes that the layout called for were worked through the same way. Each row names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - medium
     - In ``shift`` the constraints hold every clock gate's test enable at 1. OpenROAD then passes no
       clock through the gates, so the flow's hold repair never saw the scan inputs of gated
       registers, and sign-off found five chain heads 37 ps short.
     - The flow's own shift sessions leave ``scan_mode`` free, and a shift round of the ECO repairs
       hold on the routed database.
     - Shift-mode hold in the third, release and closure sign-off runs, +27.4 ps at SS and
       +10.3 ps at FF in the last
   * - P2
     - medium
     - The grid's M7 straps and the dense M5 and M6 straps over the arccos SRAMs take tracks that
       the plan left to signals, where the FIR broadcast runs on M3, M5 and M7 and the SRAM pins
       are reached on M4 and M5.
     - None needed while routing closes: the M7 straps take about a tenth of the M7 tracks, and the
       SRAM grid covers only the macros and their 0.5 um halos.
     - No global-route overflow and no router violation in the third and release passes
   * - P3
     - low
     - The clock trunk's rule of twice the minimum width breaks the deck's rule against even
       multiples of the minimum width (M5.W.3).
     - Three times the minimum width.
     - DRC in the third and release sign-off runs, with no M5.W.3 marker
   * - P4
     - low
     - In every arm product, bits 0 to 5 of the final carry row are always zero, so some P12
       registers and the cells that feed only them serve no output.
     - Register carry bits 30 to 6 only, with zeros below them at the code adder.
     - ``make formal`` proves bits 5 to 0 zero for both arms (``make formal-bad`` fails on bit 6),
       and the bench and both netlists' gate simulations pass with the change (closure pass)

Review of the closure changes
-----------------------------

The changes made after RTL freeze for setup margin were reviewed in the same way: the registered
pipeline emptiness behind the standby checks, the SRAM address select taken from the datapath's or
the loader's own read, and the narrower carry registers. The reviewers worked a run stopped with a
beat transferring in the last cycle of ``sym_ready``, ``run`` = 1 during the drain, a ring access in
the cycle in which the last beat leaves, a stall and a reset in each of those cycles, the clear
cycle, a ring read of an arccos SRAM just after a run stops, a tap load with an access pending, and
the carry columns of the product tree. No beat is lost, no register or memory that a beat uses
changes while the beat is in the pipeline, and no SRAM reads the wrong address.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - low
     - A ``STATUS`` read served in the last load cycle is captured in the clear cycle and returns
       0x4, because the pipeline is empty throughout a load. The interface description said 0.
     - The interface description gives 0x4.
     - None. No bench run reads ``STATUS`` in that cycle.
   * - C2
     - low
     - The plan said that the emptiness register counts a beat transferring in the same cycle, and
       that the lanes' valid bits end only there. It counts the beat of the cycle before, which is
       enough because no guarded access can be served in the one cycle in standby when a beat can
       still transfer, and the combinational emptiness still reaches the ``STATUS`` read.
     - The plan's wording.
     - None needed (wording)


Review of the speed grade changes
---------------------------------

The two RTL changes for the 1.2 GHz grade were read against the specification's arithmetic and the
cases below. Neither changes a result, a latency or a port cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - No.
     - Severity
     - Case
     - Finding
     - Test or run
   * - G1
     - none
     - Every carry-save tree's full adder, written as logic in place of the kit's ``FAx1`` cell,
       with both outputs inverted as the cell's are.
     - The same function as the cell, so each tree's polarity tracking is unchanged.
     - Every unit bench and the top-level bench on RTL, gate simulation of both netlists, and
       sign-off's equivalence of each netlist with the RTL
   * - G2
     - none
     - The fold and rotation 0 as one sum: I or Q at -2048, Q at 0 with I negative, and Q at -2048
       with I negative, where the folded Q is zero or positive and rotation 0 must count it as not
       negative.
     - X = 4 (``|I|`` + ``|Q|``) is at most 16,384 and fits 15 bits, Y after rotation 0 lies
       between -8,192 and 8,188 and fits 14 bits, and the decision bit follows the folded Q's sign
       in every case.
     - CORDIC unit bench over all 16,777,216 input pairs
   * - G3
     - low
     - Synthesis grows from 80,472 to about 97,000 cells and the placed area by about 13%.
     - Within the size bar (1.5 times the specification's 100,000 cells). The higher placed
       utilization (61% at 833 ps) is judged at global routing.
     - Full passes of both grades
