Second full sign-off run
========================

The second pass rebuilt the block from the placed database with the fixes that the first full run
called for (see the record of the first run): clock nets named apart from their buffers, shift-mode
hold repaired in the clock-tree stage, slew and capacitance repaired with a margin at global route
and in the ECO (the rows ``cts_second_pass`` to ``final_second_pass`` of the run table). ``signoff run signoff/field_mapper.toml --record`` then ran every check on its final
database and GDS, in both modes, in 14 minutes, and wrote ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL field_mapper (not signed off): 25 passed; failed: ir, drc, slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every miss is listed in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - rtl, equiv, structure, crossings
     - stopped on the net names
     - PASS
   * - gatesim
     - synthesized netlist only
     - PASS, 24 of 24 runs on the synthesized and final netlists
   * - parasitics
     - 1,020 nets partly annotated
     - PASS
   * - electrical
     - 3 pins over the slew limit
     - PASS
   * - power
     - not measured
     - PASS, 47.2 mW at TT on the bench workload
   * - slack, setup in ``func`` at SS
     - +7.4 ps
     - +5.8 ps
   * - slack, hold in ``func`` at FF
     - +5.4 ps
     - +6.1 ps
   * - slack, hold in ``shift``
     - -34.0 ps, 9 chain heads
     - -37.2 ps, 5 chain heads
   * - ir
     - not measured
     - 4.35% on VDD, 4.62% on VSS, at the arccos SRAMs
   * - drc
     - 110 markers of 3 rules
     - the same 110 markers
   * - lock, design, bench, coverage, mutants, size, placement, grid, macros, routing, lvs, corners,
       clocks, constrained, exceptions, sdc, goals
     - PASS
     - PASS

The power and drop figures rest on the SRAMs' typical-only views and are estimates.

Shift hold
----------

The clock-tree stage repaired hold with the ``shift`` constraints and reported +49.6 ps at SS and
+19.7 ps at FF. In the final database the first flop of each failing chain is still driven straight
from the ``scan_in`` input buffer (``input10280`` to ``u_config.memory_write_data[12]$_DFF_P_/SI``). In
the flow's own session in ``shift`` mode, ``report_checks -from scan_in[5]`` finds no path at all, so
the repair never saw these links, while sign-off times them. Reading the constraints after the
parasitics, as sign-off does, changed nothing. The cause is not found yet.

Static IR drop
--------------

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.3497 % (at most 3), 30.4 mV at g_lane[1].u_arccos.u_sram.u_macro (43.063, 111.12)
           fail drop/VSS: 4.6176 % (at most 3), 32.3 mV at g_lane[2].u_arccos.u_sram.u_macro (59.695, 102.096)

Of the 47.2 mW, 37.9 mW are the nine SRAMs: 3.16 mW each from the kit's views and the specification's
1.0 mW (1.5 mW for the tap SRAM), which sign-off adds on top. The specification takes each arccos
SRAM at 1.0 mW in all, so this run loads each of them about four times as much. The standard cells'
own worst drop in the first pass was 2.99%, so the grid needs strengthening whatever the SRAMs draw.

DRC
---

The deck finds the same three rules as in the first run (M6.W.2, V7.M7.EN.1 and M5.W.3, 110 markers in
52 of the die's 260 windows). Their causes and fixes are given in the record of the first run. Both
fixes rebuild the block from the power grid and are the next pass.

Checks of the project's own
---------------------------

On the same database, ``make routed-checks`` and ``make scan-shift`` ran as the table in the README
gives.
