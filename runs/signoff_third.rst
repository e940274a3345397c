Third full sign-off run
=======================

The third pass rebuilt the block from a clean checkout of commit c9a6145 with ``make signoff`` at
eight threads, in 1 h 57 min (GDS after 1 h 34 min). It carried the fixes that the second run
called for: M7 straps joining the M6 and M8 straps in place of the M5 to M8 stacks, an M8 and M9
mesh at 10.8 um, a macro grid over the arccos SRAMs (power grid record), the flow's shift sessions
with ``scan_mode`` free and a shift round of the ECO (shift hold record), and the clock trunk's
rule at three times the minimum width.

Verdict
-------

Every check passed. The verdict was still ``SIGNOFF FAIL``, for two reasons that the run itself
caused: the six rows of ``signoff/pending`` no longer failed, and the record check compared the
figures with the second run's ``runs/signoff.csv``. The build folder that held this run's
databases and report was lost before the record was rewritten, so the release run repeats the pass
on the later commits (release record).

.. list-table::
   :header-rows: 1

   * - Check
     - Second run
     - Third run
   * - slack, setup in ``func`` at SS
     - +5.8 ps
     - +0.2 ps (TT +151 ps, FF +220 ps)
   * - slack, hold in ``func``
     - +25.2, +13.2 and +6.1 ps at SS, TT and FF
     - +24.0, +13.2 and +8.2 ps
   * - slack, hold in ``shift``
     - -37.2 ps at 5 chain heads
     - +24.0 ps at SS, +8.2 ps at FF (setup +645 ps)
   * - ir
     - 4.35% on VDD, 4.62% on VSS
     - 1.62% (11.3 mV) on VDD
   * - drc
     - 110 markers of 3 rules
     - no marker beyond the stock block's classes (52 of the 260 windows)
   * - power at TT on the bench workload
     - 47.2 mW
     - 47.35 mW, of which 37.9 mW in the SRAMs
   * - clocks
     - PASS
     - PASS, latency 244 ps at SS, port skew 15.5 ps, slew 43.4 ps
   * - placement
     - PASS
     - PASS, cell area 12,269 um2, 58.3% of the core
   * - every other check
     - PASS
     - PASS

The power and drop figures rest on the SRAMs' typical-only views and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - TNS at SS
     - Hold
   * - placement
     - -3.4 ps
     - -34.8 ps
     - -6.6 ps at FF
   * - clock tree, after repair
     - +3.4 ps
     - 0
     - +26.6 ps at SS, +6.7 ps at FF
   * - shift hold repair after the tree
     -
     -
     - from -45.1 and -42.8 ps to +43.1 and +17.0 ps at SS and FF
   * - global route
     - -7.6 ps
     - -15.2 ps
     - +26.7 ps at SS, +10.0 ps at FF
   * - detailed route
     - 0 violations
     -
     -
   * - ECO, functional round
     - +0.2 ps
     - 0
     - 4 cells, 10 nets routed again
   * - ECO, shift round
     - no path failed, database unchanged
     -
     -

Checks of the project's own
---------------------------

``make routed-checks``, ``make scan-shift`` and ``make scan-xstate`` passed on the final
database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup slack from ``dac_stall`` at SS
     - +13.6 ps
   * - setup slack from the tap registers at SS
     - +23.0 ps
   * - SLVT share
     - 19.4% (18,022 of 93,049 cells)
   * - clock insertion at SS, TT and FF
     - 277.9, 220.6 and 192.0 ps
   * - clock skew at the register and SRAM clock pins
     - 46.7, 35.2 and 30.6 ps
   * - skew with the clock gates' own clock pins (reported)
     - 80.4, 60.4 and 50.7 ps
   * - scan shift
     - 9 chains (7 x 950, 944 and 88 flops) shift
