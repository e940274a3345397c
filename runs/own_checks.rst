The project's own checks on bad inputs
======================================

Every check that the project writes is shown failing on a planted fault by a ``-bad`` target. The
targets below ran on the second full pass's final database (``ROUTED_DB`` and ``SCAN_DB`` named on
the command line, so that no flow stage was rebuilt), and the four-state simulation on the
synthesized netlist of the same RTL. Each target passes only when every planted fault fails its
item and the untouched parts pass.

.. list-table::
   :header-rows: 1

   * - Target
     - Faults planted
     - Result
   * - ``make check-floorplan-bad``
     - a 4:3 die at 50% in copied settings, an SRAM off the grid, outside the core or turned, the
       tap SRAM moved west, a row in a keep-out and short rows, a pin on the wrong edge and two
       pins swapped, a signal layer of M8, a flop left without scan, and chains that end on a
       synchronizer's first stage, on the wrong port or across clocks
     - all 14 items fail
   * - ``make check-paths-bad``
     - 40 buffers on the stall path and on a tap register's load, and 34,722 cells turned SLVT
     - stall slack -803.9 ps, tap slack -752.5 ps and SLVT share 60.5% fail
   * - ``make check-clock-bad``
     - a sink detoured through 40 buffers, a logic gate on a leaf net, a sink cut from the tree,
       and the placed database with no tree
     - sinks, parasitics, insertion and skew fail at SS, TT and FF, and the tree item fails on the
       placed database
   * - ``make scan-shift-bad``
     - a cut link, swapped links, the scan enable and a clock gate's test enable tied low, a missing
       scan output, an added inverter
     - chains 1, 2, 4, 5, 6 and 8 fail, and chains 0, 3 and 7 (untouched or inverted) pass
   * - ``make xstate-bad``
     - the reset cut from the pipeline advance, and the stall left unknown after reset
     - both runs fail

A few lines of the reports:

.. code-block:: text

   check_floorplan: FAIL     pin_order     edge N departs from pin_order.cfg at position 16: dac_data[24] where the file has dac_data[16]
   CHECK FLOORPLAN FAIL (14 items)
   check_paths: FAIL worst setup slack from dac_stall         -803.9 ps, limit 0 ps at SS
   check_paths: FAIL SLVT share 60.5% (52670 of 87057 cells), limit 32%
   check_clock: FAIL     skew               782.6 ps, from 228.0 ps at u_taps.g_tap[23].coeff_q[8]$_DFF_P_/CLK to 1010.7 ps at ...
   check_clock: FAIL     tree               the clk port drives 288 register, clock gate or SRAM pins directly, so no tree is built
   scan-shift-bad: every fault failed its chain and the untouched chains passed, as they must
   ROUTED CHECKS BAD PASS: every check failed on its faults

The gate ahead of detailed routing (``flow/lib/route_gate.tcl``) was run with ``tclsh`` on three
copies of the global route's report: as written (WNS -1.4 ps, passes), with the WNS set to
-61.3 ps (stops: below -44.5 ps), and with the WNS line removed (stops: no figure).
