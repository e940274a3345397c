Clock tree
==========

The clock tree is built by ``flow/field_mapper/cts.tcl`` on the placed database. The script places
the top of the tree itself and lets the tree builder finish between the taps and the clock gates.
You find every figure below in ``reports/cts.txt`` and ``logs/5_cts.log`` of the build folder, or
from ``scripts/check_clock.tcl`` at each corner. Parasitics are estimated from placement with the
clock wires taken as M5. Setup and hold figures include paths through the SRAMs, whose timing views
are typical only, so they are estimates.

Structure
---------

``clk`` enters at the southwest corner. Every clock buffer above the builder's levels is a
``BUFx24_ASAP7_75t_SL``, placed by query of the sinks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed at
   * - root
     - 1
     - next to the clock pin
   * - trunk
     - 1
     - halfway between the pin and the centre of the two branches
   * - branches
     - 2
     - the centre of the four taps of the FIR band, and of the four taps of the lane band
   * - taps
     - 8
     - the centre of the sinks in each quarter of each band, one quarter per lane pair span
   * - builder levels
     - 2 below each tap
     - ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` (SLVT)
   * - clock gates and leaf buffers
     - 541 gates, 57 buffers
     - the centre of the registers that each one drives

The trunk nets get a non-default rule of double width and spacing. The tree builder runs with the
eight tap nets and ``ring_clk`` as its roots. Its own buffer list leaves out ``BUFx24``, because it
skips a net whose driver is one of its own buffers (CTS-0105).

First tree: the builder below the clock gates
---------------------------------------------

The first tree gave the builder every tap net and every clock gate's output net. The gated
registers then sat one clock gate and two to four buffer levels below the taps, while the 136
ungated registers hung from the taps' own subtrees. Before balancing the registers spread over
189 ps at SS:

.. code-block:: text

   217.4         network latency u_input.read_pointer$_SDFF_PP0_/CLK
           405.7 network latency g_lane[6].u_drive.p12_carry_a[9]$_DFF_P_/CLK

A script then put chains of ``BUFx2`` ahead of every earlier group, to reach the latest group's
mean. The first version took its target again after each pass, from all groups. The SRAM chains
overshot by 75 ps, which moved the target from 416.6 ps to 491.8 ps and pulled every other group
after them. The target now comes from the clock gates' groups once, and the first pass rounds down.
Even so, the latest register stayed at 481 ps with 5% on-chip variation, well over the limit,
because the gated branches were deep.

Second tree: clock gates as the last level
------------------------------------------

The specification makes the clock gates the last level above the registers. The script now splits
every clock gate into copies, each with the gate's own enable and test enable and at most 24
registers within 30 um of half perimeter, and places each copy at the centre of its registers. The
143 gates became 541 ``ICGx4_ASAP7_75t_SL`` cells, so no gated net needs a buffer below its gate.
The ungated registers and each SRAM get a ``BUFx4f`` leaf buffer in the place of a gate, so they sit
at the same depth. The tree builder then only joins each tap to its gates and leaf buffers, two
levels deep. The copies load the enables about four times as much, so ``repair_design`` buffers
them before the tree is built. Without it the stall's enable path missed by 332 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - clock gates
     - 143
     - 541
   * - delay buffers from balancing
     - 567
     - 1,043
   * - insertion at SS, with 5% OCV (ps)
     - 338.8 to 481.3
     - 268.4 to 341.5
   * - insertion at FF, with 5% OCV (ps)
     - 231.9 to 319.4
     - 189.4 to 242.3
   * - WNS and TNS before repair (ps)
     - -56.3, -7,967
     - -53.9, -3,599
   * - WNS and TNS after repair (ps)
     - -1.8, -1.8
     - +7.4, 0.0
   * - worst hold slack at SS and FF after repair (ps)
     - +9.3, +3.7
     - +24.2, +7.9
   * - hold buffers
     - 3,564
     - 2,145

``scripts/check_clock.tcl`` judges insertion and skew on the nominal tree over the register and SRAM
clock pins. On the second tree it reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - With the clock gates' own pins (ps)
   * - SS
     - 325.3
     - 27.8
     - 62.4
   * - TT
     - 262.2
     - 21.7
     - 48.2
   * - FF
     - 230.8
     - 21.7
     - 42.6

``ring_clk`` has its own tree of two levels, with 66.4 ps of insertion and 5.6 ps of skew at SS.
The placed design holds 87,016 cells in 12,876 um2 (56% of the core), with 20.0% SLVT.

Third version: names, the SRAM leaf, scan shift and balancing
--------------------------------------------------------------

Sign-off timing on the first routed database (``runs/route.rst``) led to three changes in this
stage. The clock nets take names apart from their buffers, so that a parasitics file names no node
like a buffer's pin. Each SRAM gets a ``BUFx12f`` leaf buffer, because the tap SRAM's clock pin
(25 fF) showed 57.8 ps of slew at TT against the limit of 60 ps. The stage ends with a session of
its own in the shift mode (``cts_shift.tcl``), which repairs hold from the scan inputs to the
first flip-flop of each chain, since the functional constraints cut those paths:

.. code-block:: text

   Scan shift before repair: worst hold slack at SS -25.5 ps, at FF -31.7 ps
   Scan shift after repair: worst hold slack at SS 49.6 ps, at FF 19.7 ps

The small change of the SRAM leaf moved the tree builder's result, and the balancing of the second
tree, which measured one step for all groups from its first pass, then overshot: the registers
spread over 59 ps, against 28 ps before. A step measured for each group did worse, with some
groups 100 ps late. Measured one group at a time, the first buffer of a chain adds about 30 ps at
SS and each further one about 19 ps, but a chain also lightens the net above it, so every other
group on that net comes earlier. The balancing now uses those two fixed steps, rounds down, and
adds what is still missing in four passes.

The first run of this version took ``BUFx12f`` for the SRAM leaves, which is in the tree builder's
own list. The builder then skipped the five tap nets that hold an SRAM, and their taps drove up to
76 clock gates directly:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_tap_lanes_0_net11284" already has clock buffer clk_leaf11272. Skipping...
   worst clock pin slew at TT: 164.850647 ps at u_config.u_gate_gain_b.u_cell/CLK

The SRAM leaves are now ``BUFx12`` cells, which the builder does not use, and the stage stops when a
tap is left without a tree (``check_tap_trees``). On the database of that run the check stops with
``the tree builder built nothing below clk_tap_fir_3_net11283, clk_tap_lanes_0_net11284, ...``.
The run after it balanced as follows:

.. code-block:: text

   Clock tree: the builder drove all 8 taps
   Clock tree: 598 groups, means from 271.2 to 317.4 ps
   Clock tree: balancing pass 1 to 317.4 ps, 206 delay buffers, group means from 283.5 to 318.3 ps
   Clock tree: balancing pass 2 to 317.4 ps, 86 delay buffers, group means from 289.1 to 321.2 ps
   Clock tree: balancing pass 3 to 317.4 ps, 23 delay buffers, group means from 290.2 to 321.9 ps
   Clock tree: balancing pass 4 to 317.4 ps, 9 delay buffers, group means from 292.2 to 321.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Second tree
     - Third tree
   * - delay buffers from balancing
     - 1,043
     - 324
   * - insertion and skew at SS, nominal (ps)
     - 325.3, 27.8
     - 308.6, 34.3
   * - insertion and skew at TT, nominal (ps)
     - 262.2, 21.7
     - 253.9, 29.9
   * - insertion and skew at FF, nominal (ps)
     - 230.8, 21.7
     - 227.3, 30.7
   * - WNS and TNS at SS after repair (ps)
     - +7.4, 0.0
     - +3.4, 0.0
   * - worst hold slack at SS and FF after repair (ps)
     - +24.2, +7.9
     - +26.6, +6.7
   * - worst hold slack in scan shift at SS and FF (ps)
     - not repaired
     - +49.6, +19.7
   * - worst clock pin slew at TT (ps)
     - 57.8 (tap SRAM)
     - 51.8 (a clock gate)
   * - cells, area, SLVT
     - 87,016, 12,876 um2, 20.0%
     - 85,966, 12,801 um2, 20.2%

The groups still spread over 30 ps after balancing, so the balancing leaves room for a better
method.
