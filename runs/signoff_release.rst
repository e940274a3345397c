Release sign-off run
====================

The release run rebuilt the block from a clean clone of commit a6aeb6b, with an empty build folder,
by ``make signoff`` at eight threads. It took about 2 h 35 min, from synthesis to the end of the sign-off
run. The flow, the power grid and the constraints are those of the third pass (third sign-off
record). The later commits changed only comments, report labels, the routing gate, the path and
clock checks' reports, a proof in ``make test`` and the documents, and every stage figure of the
third pass came out again to the tenth of a picosecond.

Verdict
-------

Every check passed except ``record``, which compared the figures with the second run's
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 12269, recorded as 11826 (within 237)
           fail hold_slack_ns: 0.008174, recorded as -0.037195 (within 0.0178)
   SIGNOFF FAIL field_mapper (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

``signoff run signoff/field_mapper.toml --record`` then ran every check again on the same final
database and GDS and wrote the committed ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS field_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A plain ``signoff run signoff/field_mapper.toml`` on the same database, with the new record in
place, then compared the figures with it:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power, drop and setup figures rest on the SRAMs' typical-only views and are estimates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup in ``func``
     - +0.2 ps at SS, +151.1 ps at TT, +219.7 ps at FF
   * - hold in ``func`` and ``shift``
     - +24.0, +13.2 and +8.2 ps at SS, TT and FF
   * - setup in ``shift``
     - +645.5 ps at SS
   * - static drop
     - 1.62% (11.3 mV) on VDD at a lane 4 arccos SRAM, 1.51% (10.5 mV) on VSS at the tap SRAM
   * - power at TT on the bench workload
     - 47.35 mW, of which 37.9 mW in the SRAMs and 4.3 mW in the clock
   * - clocks
     - port skew 15.5 ps at SS (limit 44.5 ps), clock slew 43.4 ps at TT (limit 60 ps)
   * - placement
     - 93,049 cells, 12,269 um2 of cells, 58.3% of the core with the macros
   * - routing
     - 438,177 um of wire, no open, short or router violation, nothing above M7
   * - drc
     - no marker outside the 19 rules that stock blocks break too, in 52 of the 260 windows
   * - size
     - 80,992 cells at synthesis, 76,763 without buffers and ties
   * - coverage and mutants
     - 100% of lines and branches, 30 of 30 and 20 of 20 mutants
   * - gatesim
     - 24 of 24 runs on the synthesized and final netlists

The worst setup path runs from ``g_lane[5].u_arccos.out_valid`` to the address pin of the lane 3
arccos SRAM, through the held-segment select. The worst hold path is a scan link inside the FIR's
lane 7 output register.

Stages
------

Placement ended at a WNS of -3.4 ps at SS (TNS -34.8 ps) and a hold slack of -6.6 ps at FF. After
the clock tree and its repair, WNS was +3.4 ps and hold +26.6 ps at SS and +6.7 ps at FF. The
flow's own lines from there on:

.. code-block:: text

   Scan shift before repair: worst hold slack at SS -45.1 ps, at FF -42.8 ps
   Scan shift after repair: worst hold slack at SS 43.1 ps, at FF 17.0 ps
   Routing gate: WNS at global route -7.6 ps, within -44.5 ps
   Routing: 0 violations left by the router
   ECO func on the routed database: setup at SS 0.2 ps (TNS 0.0 ps), hold at SS 24.0 ps, hold at FF 8.2 ps
   ECO func: 4 cells added, resized or moved
   ECO func: 0 violations left by the router
   ECO shift: no path fails, so the database stands unchanged

Checks of the project's own
---------------------------

``make routed-checks``, ``make scan-shift`` and ``make scan-xstate`` passed on the final database:

.. code-block:: text

   check_paths: PASS worst setup slack from dac_stall           13.6 ps, limit 0 ps at SS
   check_paths: PASS worst setup slack from tap registers       23.0 ps, limit 0 ps at SS
   check_paths: INFO worst setup slack into the CORDIC stages     19.1 ps, at g_lane[3].u_cordic.g_stage[0].g_fold.u_stage.y_out[12]$_DFF_P_/D
   check_paths: INFO worst setup slack from the arccos SRAMs    283.4 ps, at u_config.reply_data[16]$_DFF_P_/D
   check_paths: PASS SLVT share 19.4% (18022 of 93049 cells), limit 32%
   check_clock: PASS     insertion          277.9 ps at u_taps.g_tap[6].coeff_i[6]$_DFF_P_/CLK, over 8144 sinks, limit 350 ps
   check_clock: PASS     skew               46.7 ps, from 231.2 ps at u_taps.g_tap[23].coeff_q[8]$_DFF_P_/CLK to 277.9 ps at u_taps.g_tap[6].coeff_i[6]$_DFF_P_/CLK, over 7603 register and SRAM clock pins, limit 80 ps
   check_clock: INFO     skew_with_gates    80.4 ps, from u_fir.u_pairs.u_gate_pairs.u_cell_copy12/CLK, with the 541 clock gates' own clock pins
   check_floorplan: INFO     placed                       57.91% of the core with cells and macros, 58.27% with taps as well
   SCAN SHIFT PASS

At TT and FF the insertion is 220.6 and 192.0 ps and the skew 35.2 and 30.6 ps (80.4, 60.4 and
50.7 ps with the clock gates' pins). The four-state simulation passed with ``dac_stall`` at 0, 1 and
X through a minimum-length reset.

Not checked
-----------

The DRC deck ran on 52 of the die's 260 windows, as sign-off draws them. The SRAMs have no layout
and are taken as their LEF pins in DRC and LVS. The kit has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins and extracted no device.
