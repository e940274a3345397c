Power grid for the drop limit and the deck
==========================================

The second full pass missed the drop limit (4.35% of VDD and 4.62% of VSS, at the arccos SRAMs,
against 3%), and its DRC found 94 M6.W.2 markers at the M6 landings of the via stacks from the M5
straps to the 1.6 um M8 straps. This record compares grids before the third pass.

Method
------

Each grid was rebuilt with ``pdngen`` on the second pass's final database
(``build/field_mapper/7_final.odb``), after its supply wires and pins were taken out. OpenROAD's
``analyze_power_grid`` then solved each net at the instance powers of the second sign-off run
(47.2 mW at TT, the SRAMs counted at their views' power plus the specification's macro power), with
the layer resistances of that run and the M9 pins as the feed. The unchanged grid gave the sign-off
run's figures exactly, 4.35% and 4.62%, so the method reproduces the check. Every figure rests on
the SRAMs' typical-only views and is an estimate; the sign-off run of the third pass gives the
figures that count.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - second pass: M5 to M8 stacks, M8 and M9 straps every 21.6 um
     - 4.35%
     - 4.62%
     - arccos SRAMs; standard cells 3.0%
   * - the same stacks with two rows of cuts (``-max_rows 2``)
     - 5.65%
     - 6.04%
     - arccos SRAMs
   * - M7 straps of 0.544 um every 10.8 um in place of the stacks
     - 3.11%
     - 3.23%
     - arccos SRAMs; standard cells 1.6%
   * - two rows of cuts, M8 and M9 every 10.8 um
     - 3.97%
     - 3.58%
     - arccos SRAMs
   * - M7 straps, M8 and M9 every 10.8 um
     - 2.63%
     - 2.67%
     - arccos SRAMs (18.4 mV); standard cells 1.1%
   * - and M5 straps every 1.08 um over each arccos SRAM
     - 2.29%
     - 2.13%
     - arccos SRAMs; a rail at the edge of the SRAM grid's 1 um halo
   * - and M6 straps every 1.08 um over each arccos SRAM
     - 1.27%
     - 2.01%
     - VSS: rows just outside that halo, fed from their ends
   * - and the M7 straps moved by 2.7 um
     - 1.62%
     - 1.95%
     - VSS: the same rows
   * - the row before last with M7 straps every 7.2 um
     - 1.07%
     - 1.95%
     - VSS: the same rows
   * - M7 straps every 10.8 um, SRAM grid halos of 0.5 um (chosen)
     - 1.62%
     - 1.51%
     - even-lane arccos SRAMs for VDD, the tap SRAM for VSS; standard cells 0.6%

The two rows of cuts that would clear M6.W.2 raise the drop by a third, since every M8 strap then
reaches M5 through a few cuts. Vertical M7 straps join M6 and M8 with no stacks at all. The SRAM
grid's halo of 1 um removed the core grid's M2 to M5 vias from the rail 1.02 um from the macro's
edge, which then drew its current along the rail; a halo of 0.5 um keeps that rail on the core grid.
Denser M7 straps gained nothing once the halo was mended, so the grid keeps a tenth of the M7
tracks for power.

Deck on the upper layers
------------------------

The power grid alone was written to a GDS from the floorplan database and checked with the kit's
deck cut down to its rules for M4 to V9 (the full deck spent over twenty minutes in the V1 rules on
the rail vias and was stopped):

.. list-table::
   :header-rows: 1

   * - Grid
     - Markers
   * - second pass
     - M6.W.2 420, V5.M6.AUX.2 22, V7.M8.AUX.2 21, V4.M5.AUX.2 3
   * - chosen
     - V7.M8.AUX.2 147, V6.M7.AUX.2 28, V4.M5.AUX.2 2, V5.M6.AUX.2 2

The AUX.2 rules are broken by the stock blocks' via arrays under wide straps as well, and sign-off
allows that class. M6.W.2 is gone. The second run's 15 V7.M7.EN.1 markers did not appear in the old
grid alone either, so they arise where the grid meets the routing, and the third pass's sign-off
shows whether they remain. The
trunk's non-default rule is now three times the minimum width (M5.W.3 forbids an even multiple).
The full deck runs in the third pass's sign-off.
