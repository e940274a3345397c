Area recovery for release 1.2
=============================

Release 1.1 starts both grades at 60.66% utilization in the frozen outline, against the specification's
53% within a point. With the core (23,003.7 um2) and the macros (1,053.4 um2 in their abstracts) fixed,
53% within a point means 10,909 to 11,369 um2 of standard cells at the floorplan. This record gives where
the area is, which trees and levels need the faster full-adder build, the plan by grade, and then each
attempt and its result.

Where the area is
-----------------

``scripts/area_account.py`` reads a synthesis netlist or a placed DEF, takes each cell's area from the
kit's SS Liberty (cell abstracts for the tap cell) and sums it by unit, from the flat instance path, and
by kind. It was run on the synthesis netlists and placed databases of release 1.0 (80,472 cells, the
database of run ``release_1_0``) and release 1.1 (97,141 cells, the 1.2 GHz grade's pass
``pass_1g2_1_1``; the base grade's netlist of the same commit has the same cells). Areas in um2 at
synthesis, before the scan swap; "placed" is after the scan swap and the placement repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
     - Change
     - 1.0 placed
     - 1.1 placed
   * - input and history (``u_input``)
     - 201
     - 27.7
     - 201
     - 27.7
     - 0
     - 32.4
     - 32.2
   * - tap loader (``u_taps``)
     - 2,643
     - 430.7
     - 2,630
     - 429.3
     - -1.4
     - 517.6
     - 516.4
   * - tap pair sums (``u_fir`` outside its lanes)
     - 8,526
     - 1,192.9
     - 8,526
     - 1,192.9
     - 0
     - 1,287.0
     - 1,287.0
   * - FIR lanes
     - 20,013
     - 2,586.8
     - 23,817
     - 3,094.9
     - +508.1
     - 2,680.0
     - 3,188.9
   * - CORDIC
     - 21,446
     - 2,684.4
     - 24,208
     - 2,966.9
     - +282.5
     - 2,799.3
     - 3,082.5
   * - arccos
     - 7,094
     - 924.1
     - 9,432
     - 1,181.2
     - +257.0
     - 971.4
     - 1,221.5
   * - arm drives
     - 16,823
     - 2,096.9
     - 24,620
     - 2,986.4
     - +889.6
     - 2,167.4
     - 3,054.3
   * - unwrap and turn count
     - 1,997
     - 271.3
     - 1,997
     - 271.3
     - 0
     - 304.3
     - 303.7
   * - configuration
     - 1,131
     - 129.7
     - 1,131
     - 129.7
     - 0
     - 144.4
     - 144.6
   * - ring node and resets
     - 567
     - 68.2
     - 559
     - 68.0
     - -0.2
     - 75.0
     - 74.8
   * - top level and repair
     - 20
     - 1.8
     - 20
     - 1.8
     - 0
     - 149.4
     - 127.4
   * - standard cells
     - 80,461
     - 10,414.5
     - 97,141
     - 12,350.1
     - +1,935.6
     - 11,128.2
     - 13,033.1

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 um2 (cells)
     - 1.1 um2 (cells)
     - Change
     - 1.0 placed
     - 1.1 placed
   * - kit full-adder cell ``FAx1``
     - 1,214.9 (5,952)
     - 0
     - -1,214.9
     - 1,214.9 (303.7 SLVT)
     - 0
   * - other logic
     - 6,166.2 (52,149)
     - 9,318.0 (75,180)
     - +3,151.8
     - 6,167.7
     - 9,318.4
   * - buffers and inverters
     - 792.8 (14,662)
     - 791.5 (14,263)
     - -1.3
     - 953.2
     - 922.3
   * - flip-flops
     - 2,203.0 (7,555)
     - 2,203.0 (7,555)
     - 0
     - 2,754.9
     - 2,754.9
   * - clock gates
     - 37.5 (143)
     - 37.5 (143)
     - 0
     - 37.5
     - 37.5

SLVT at synthesis: 1,496.2 um2 in 1.0, 2,394.3 um2 in 1.1. The scan swap adds 551.9 um2 to the
flip-flops in both, so the floorplan holds synthesis plus 551.9 um2 (1.1: 12,350.1 + 551.9 = 12,902.0,
the 12,900.9 um2 of the floorplan check within rounding).

Attribution of the 1,936 um2:

- The carry-save trees built from gates: the 5,952 ``FAx1`` cells (1,214.9 um2, 0.204 um2 each) became
  about 0.48 um2 of XNOR, XOR and majority gates each. This is the FIR lanes' +508.1, the arccos lanes'
  +257.0 and the arm drives' +889.6, 1,654.7 um2 in all.
- The CORDIC fold, which forms |I| + |Q|, |Q| - |I| and |I| - |Q| as three parallel sums in place of two
  negations and one rotation: +282.5 um2.
- The scan swap and placement repair add about the same in both releases (1.0: +713.7 um2, 1.1:
  +683.0 um2), so the growth is in the mapped logic, not in the repair.

Slack of each tree and level
----------------------------

``scripts/tree_slack.tcl`` times a placed database at SS with placement parasitics and a grade's
functional constraints and gives, for each tree kind and level, the worst slack at the outputs of its
full-adder cells and how many are below zero, and the worst path through each tree kind with every cell
on it.

Trees built from gates lose their cells' names in mapping, so on the 1.1 placements only the level nets
that mapping kept can be timed; those are not the critical bits (every one has more than 47 ps) and say
nothing about the levels' cost. The 1.1 placements are therefore given by path class, and the levels are
read on the release 1.0 placement, whose trees are ``FAx1`` cells, timed at 889 ps and again at 833 ps.

Release 1.0 placement (``FAx1`` trees, repaired for 889 ps), worst slack of each tree in ps, and cells
below zero at 833 ps by level:

.. list-table::
   :header-rows: 1

   * - Tree (all lanes)
     - Levels
     - 889 ps
     - 833 ps
     - Cells below 0 at 833 ps, level 1, 2, ...
   * - FIR P1 group trees, I
     - 4
     - +14.5
     - -41.5
     - 47/480, 36/300, 33/128, 34/128
   * - FIR P1 group trees, Q
     - 4
     - +25.0
     - -31.0
     - 32/480, 27/300, 26/128, 26/128
   * - FIR P2 final tree, I
     - 3
     - +12.5
     - -43.5
     - 16/136, 16/136, 6/16
   * - FIR P2 final tree, Q
     - 3
     - +22.3
     - -33.7
     - 14/136, 14/136, 5/16
   * - arccos interpolation
     - 4
     - +22.1
     - -33.9
     - 190/296, 139/192, 80/96, 74/104
   * - arm A product
     - 5
     - +16.8
     - -39.2
     - 63/512, 54/256, 59/256, 57/136, 52/136
   * - arm B product
     - 5
     - +17.8
     - -38.2
     - 82/512, 75/256, 76/256, 72/136, 71/136

Every level of a tree has the same worst slack, since the worst path crosses each level once. What
differs is each level's cost on that path. At 833 ps, in ps, with the cell's A-to-CON and CON-to-SN arcs
added where the path takes SN (the kit's ``FAx1`` forms SN from its own CON):

.. list-table::
   :header-rows: 1

   * - Tree
     - Before the tree
     - Level 1
     - 2
     - 3
     - 4
     - 5
     - After the tree
   * - FIR group, I
     - 312 (history broadcast, term XNOR)
     - 130.0
     - 119.1
     - 95.7
     - 134.3
     -
     - 52.6 setup at the P1 register
   * - FIR group, Q
     - 332
     - 80.2
     - 102.1
     - 109.3
     - 152.9
     -
     - 55.8 setup
   * - FIR final, I
     - 85 (P1 register)
     - 85.8
     - 133.2
     - 103.9
     -
     -
     - 414 (adder and rounding), 28.1 setup
   * - FIR final, Q
     - 94
     - 136.8
     - 122.7
     - 58.2
     -
     -
     - 404
   * - arccos
     - 141
     - 69.6
     - 73.2
     - 77.8
     - 37.6
     -
     - 417 (resolving adder), 23.0 setup
   * - arm A product
     - 423 (arm phase adder, partial products)
     - 77.2
     - 66.3
     - 85.7
     - 79.8
     - 64.0
     - 18.5, 30.1 setup
   * - arm B product
     - 419
     - 76.3
     - 85.6
     - 88.3
     - 69.9
     - 58.3
     - 17.0, 29.5 setup

Built from gates, a level takes about 45 to 60 ps on the same kind of path (1.1 placement, run
``place_1g2_gates``). The costliest ``FAx1`` levels are those whose outputs drive a register or a long
wire: the last level of the FIR group trees (134 to 153 ps, and its slow slew raises the P1 register's
setup time to 53 to 56 ps, against about 25 ps elsewhere), and the first two levels of the FIR final
trees. The arccos and product levels cost 60 to 90 ps each, with no single level standing out.

On the 1.1 placements (trees from gates), ``scripts/grade_paths.tcl`` gives the worst slack of each
path class at the grade's own period (endpoints within 100 ps of failing):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.125 GHz at 889 ps
     - 1.2 GHz at 833 ps
   * - static gains and biases into the arm products
     - +23.7 ps
     - +22.1 ps
   * - CORDIC rotations
     - +24.7 ps
     - +17.0 ps
   * - FIR output into the CORDIC first stage
     - +25.0 ps
     - +21.2 ps
   * - ``dac_stall``
     - +24.1 ps
     - +23.6 ps
   * - unwrapped phase into the arm products
     - +77.7 ps
     - +36.8 ps
   * - symbol history to the FIR lanes
     - more than 100 ps
     - +47.2 ps
   * - arccos angle into the arm products
     - more than 100 ps
     - +71.4 ps

With gates, no tree class is the grade's worst; the worst classes are the gains, the CORDIC and the stall.

Plan by grade
-------------

Base grade (889 ps). Release 1.0 met 889 ps with ``FAx1`` in every tree (+3.9 ps routed, trees +12.5 to
+25.0 ps placed). The base grade takes the kit's cell in every tree and keeps the CORDIC fold, which is
exact and shortened the CORDIC's first stage. Expected at synthesis: 10,414.5 + 282.5 = 10,697 um2, at
the floorplan 11,249 um2, 53.5%.

1.2 GHz grade (833 ps). The grade can afford about 10,817 um2 at synthesis (54.0% at the floorplan), so
against the kit's cell everywhere (10,697 um2) about 120 um2 are left for gates, about 490 full adders.
Three attempts, each judged at placement at 833 ps:

1. The kit's cell everywhere but the levels whose ``FAx1`` outputs drive a register or the final adder
   through a slow slew: the last level of the FIR group trees (256 cells), of the FIR final trees (32)
   and of the arm products (272). 560 full adders from gates, about +138 um2: 10,835 um2 at synthesis,
   54.1% at the floorplan, so this attempt alone is expected to sit just above the target.
2. The same trees, and synthesis mapping for area (the kit's ABC area script) in the units without a
   failing class at 833 ps: the configuration, ring node and resets, the tap loader, the tap pair sums
   (``u_fir`` outside its lanes) and the unwrap unit. Their cells are 2,093 um2 at synthesis; the
   placement repair sizes whatever paths then need it, and the routed area must fall too.
3. Chosen from the results of 1 and 2: the worst remaining class decides (the static gains into the arm
   products, or the arccos tree, whose levels all cost 60 to 90 ps).

Runs
----

Each run is ``make place`` (synthesis to placement) from the working tree in a folder of its own,
judged on the placement report: WNS and TNS at SS with the scan flip-flops, clock gates, OCV and
uncertainty in and an ideal clock, and the starting utilization of the floorplan check. The 1.125 GHz
grade runs at eight threads, the 1.2 GHz grade at six, as in their full passes. Path classes are from
``scripts/grade_paths.tcl`` on the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Cells at synthesis
     - Starting utilization
     - WNS placed
     - TNS placed
   * - ``place_base_fa`` (889 ps)
     - ``FAx1`` in every tree, CORDIC fold kept
     - 83,199 (10,692.9 um2)
     - 53.46% (11,243.8 um2)
     - +13.1 ps
     - 0
   * - ``place_1g2_a1`` (833 ps)
     - ``FAx1`` but gates in the last level of the FIR group trees, the FIR final trees and the arm
       products (560 full adders)
     - 84,658 (10,870.3 um2)
     - 54.23% (11,421.2 um2)
     - -36.7 ps
     - -5,400.6 ps
   * - ``place_1g2_a2`` (833 ps)
     - as a1, and the ABC area script on ``u_clk_reset``, ``u_ring_reset``, ``u_ring_node``,
       ``u_config``, ``u_taps``, ``u_fir`` (the pair sums) and ``u_unwrap``
     - 10,777.9 um2
     - 53.83% (11,328.8 um2)
     - not placed: global placement diverged (GPL-0305)
     -
   * - ``place_1g2_a3`` (833 ps)
     - ``FAx1_ASAP7_75t_SL`` in every tree, gates in the last level of the FIR group trees only
       (256 full adders)
     - 83,439 (10,708.2 um2)
     - 53.52% (11,259.0 um2)
     - -12.6 ps
     - -79.2 ps
   * - ``place_1g2_a4`` (833 ps)
     - the trees of a1 with SLVT cells, and the ABC area script on ``u_config`` and ``u_fir`` only
     - 83,654 (10,710.1 um2)
     - 53.53% (11,261.0 um2)
     - not placed: global placement diverged (GPL-0305)
     -
   * - ``place_1g2_a5`` (833 ps)
     - as a3, and gates in the arm products' last level from column 12 up
     - 83,396 (10,739.3 um2)
     - 53.66% (11,290.1 um2)
     - -32.2 ps
     - -632.4 ps

Attempt 1 (``place_1g2_a1``). Before repair the placement stood at WNS -261.1 ps and TNS -88.3 ns
(the gate-built trees of release 1.1: -209.5 ps, -6.9 ns); the repair resized 5,525 cells and inserted
477 buffers and ended at -30.9 ps. The 299 failing endpoints by class:

.. code-block:: text

   class         count    worst  depth  worst path
   drive_phase      47    -29.0     18  u_unwrap.out_unwrapped(8) -> g_lane(0).u_drive.p12_sum_a(21)
   cordic_in        42    -28.4     20  u_fir.g_lane(7).u_lane.out_q(11) -> lane 7 fold stage y_out(12)
   cordic           11    -27.6     19  lane 7 fold stage y_out(1) -> lane 7 stage 1 x_out(14)
   fir_p2          130    -25.7     16  lane 7 final tree input b(11) -> u_fir.g_lane(7).u_lane.out_q(2)
   drive_theta      52    -25.1     20  g_lane(1).u_arccos.out_theta(9) -> g_lane(1).u_drive.p12_sum_b(21)
   arccos            6    -24.1     20  g_lane(1).u_arccos.p10_fraction(0) -> g_lane(1).u_arccos.out_theta(14)
   drive_gain        3    -12.3     12  u_config.gain_b(6) -> g_lane(6).u_drive.p12_sum_b(11)
   history           3    -11.5      9  u_input.history(3) -> a lane 7 P1 register
   other             4    -11.1     15  u_clk_reset.stage(2) -> g_lane(6).u_arccos.u_sram.u_macro
   taps              1     -2.1      9  u_taps.g_tap(0).coeff3_i(13) -> a lane 6 P1 register

Gates in the FIR group trees' last level took the symbol history class from -41.5 ps (release 1.0 at
833 ps) to -11.5 ps. The other tree classes stay 24 to 29 ps short, and the CORDIC classes, which met
at this period in release 1.1 (+17.0 and +21.2 ps placed), now fail too: the repair spreads over
751 failing endpoints and does not finish them. Attempt 1 misses both the period and the area.

Attempt 2 (``place_1g2_a2``). The area script shrank the pair sums by 143.7 um2 and the
configuration registers by 16.5 um2, but its buffering and upsizing grew the ring node (+21.5),
the tap loader (+9.0) and the unwrap unit (+37.3), 92.4 um2 less in all. The first, region-guided
global placement then did not converge: the overflow of the cells outside the regions stayed at 0.94
for 2,000 iterations and the step length diverged. The only change to those cells is the pair sums'
mapping. The attempt gives the area but no placement.

Attempt 3 (``place_1g2_a3``). The kit's full-adder cell has an SLVT flavour of the same area; the
placement repair of release 1.0 had already swapped 303.7 um2 of the 1,214.9 um2 of ``FAx1`` cells to
it. Instantiating every tree's cells as SLVT, with gates only in the FIR group trees' last level
(the costliest level, whose gates took the history class from -41.5 to -11.5 ps in attempt 1), gives
the repair a start of -219.9 ps and TNS -28.7 ns (attempt 1: -261.1 ps, -88.3 ns). The repair ended
at -13.9 ps; SLVT cells are 24.9% of all, within the specification's 32%. The 16 failing endpoints:

.. code-block:: text

   class         count    worst  depth  worst path
   drive_phase       2    -12.6     22  u_unwrap.out_unwrapped(57) -> g_lane(3).u_drive.p12_sum_a(18)
   cordic_in         5    -12.6     18  u_fir.g_lane(6).u_lane.out_i(0) -> lane 6 fold stage y_out(13)
   drive_theta       1     -7.3     21  g_lane(3).u_arccos.out_theta(9) -> g_lane(3).u_drive.p12_sum_a(17)
   fir_p2            7     -5.6     18  lane 0 final tree input a(1) -> u_fir.g_lane(0).u_lane.out_i(8)
   cordic            1     -4.8     19  lane 7 fold stage y_out(13) -> lane 7 stage 1 y_out(11)

Attempt 3 meets the area (53.52%) and misses the period by 12.6 ps.

Attempt 4 (``place_1g2_a4``) put the trees of attempt 1 on SLVT cells and made room for them with the
area script on the two units that it shrank in attempt 2. Its global placement diverged in the same
way as attempt 2's, so mapping the pair sums for area is what the region-guided placement does not
take; the cause inside the placer was not found.

Attempt 5 (``place_1g2_a5``) added to attempt 3 gates in the arm products' last level from column 12
up, where the failing product endpoints of attempts 1 and 3 lie (bits 17 to 23), within the area left
to 54%. Before repair it stood better than attempt 3 (-159.3 ps), but the repair ended worse, with 78
endpoints failing:

.. code-block:: text

   class         count    worst  depth  worst path
   drive_theta      38    -32.2     22  g_lane(2).u_arccos.out_theta(5) -> g_lane(2).u_drive.p12_sum_a(19)
   drive_phase      33    -28.8     22  u_unwrap.out_unwrapped(58) -> g_lane(3).u_drive.p12_sum_a(19)
   cordic_in         5    -19.4     19  u_fir.g_lane(6).u_lane.out_q(0) -> lane 6 fold stage y_out(13)
   arccos            1    -15.0     20  g_lane(0).u_arccos.p10_fraction(3) -> g_lane(0).u_arccos.out_theta(14)
   fir_p2            1     -3.0     16  lane 6 group 1 register held_q(1) -> u_fir.g_lane(6).u_lane.out_q(10)

The product classes got worse, not better: the arm products end at the same P12 columns from both
the cell-built low columns and the gate-built high ones, and the repair did not reach the mixed
level's paths in the time it ran.

State after five attempts
-------------------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Build
     - Starting utilization
     - WNS placed
   * - 1.125 GHz
     - ``FAx1`` in every tree (``rtl/field_mapper_grade_base.sv``)
     - 53.46%
     - +13.1 ps at 889 ps
   * - 1.2 GHz, best area that nearly meets
     - attempt 3
     - 53.52%
     - -12.6 ps at 833 ps (16 endpoints)
   * - 1.2 GHz, kept
     - every level from gates, release 1.1's build (``rtl/field_mapper_grade_1g2.sv``)
     - 60.66%
     - release 1.1: +17.0 ps placed, +4.5 ps signed off

The 1.2 GHz grade keeps release 1.1's build: its synthesis netlist from this commit's sources is byte
for byte the release 1.1 netlist (``make synth GRADE=1g2``, compared with the netlist of run
``pass_1g2_1_1``). It stays on the pending list at 60.66%. What limits it: the kit's full-adder cell
is 0.204 um2 against about 0.5 um2 as gates, so 54% leaves room for about 300 gate-built full adders
out of 5,952, and at 833 ps every tree kind but the FIR group trees is still 5 to 30 ps short with the
cell, SLVT or not, and the CORDIC input class fails as the repair spreads over the trees. Mapping the
pair sums for area frees 144 um2 but the region-guided global placement diverges with it.

Full passes
-----------

Both grades then ran ``make signoff`` in clean clones (release record): the 1.125 GHz grade signs
off at +10.2 ps of setup at SS from 53.46% at the floorplan, 12,429.7 um2 of cells and 59.0% routed
(run ``pass_base_1_2``); the 1.2 GHz grade's pass on release 1.1's build is run ``pass_1g2_1_2``.
