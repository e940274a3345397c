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

On the 1.1 placements (trees from gates), by path class, the worst slack at the grade's own period is
given in the table after this section's runs (``classes_r11*``).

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
