Release 1.0
===========

Release 1.0 is the database that ``make signoff`` built from a clean clone of commit 075700c at
eight threads (run ``signoff_closure``, closure record). The commits after it change only tests,
scripts outside the flow and documents, so its stages' inputs are those of the release commit.

Verdicts
--------

``signoff run --release`` on the final database, with the locked limits beside the clone, compared
the run with the renewed record and applied the release bars (no open item, extra benches not
counted). Its last lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1802 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make's own sign-off run on the same database gave ``SIGNOFF PASS field_mapper: 28 passed`` with
the record compared (lock not applicable there), and ``signoff: every step passed`` (closure
record). ``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
   * - Setup at SS, 5% OCV, 27 ps uncertainty
     - slack >= 0 at 889 ps
     - +3.9 ps in ``func`` (TT +152.5, FF +219.3), +623.7 ps in ``shift``
   * - Hold at SS, TT and FF
     - >= 0
     - ``func`` +27.4, +15.7, +9.9 ps; ``shift`` +27.4, +15.7, +10.3 ps
   * - Setup from ``dac_stall`` and from the tap registers, routed, SS
     - >= 0
     - +19.9 ps and +41.2 ps
   * - Clock insertion at SS, TT, FF
     - at most 350 ps
     - 277.7, 220.9, 190.9 ps
   * - Clock skew at SS, TT, FF
     - at most 80 ps
     - 43.6, 30.4, 23.7 ps
   * - SLVT share
     - at most 32%
     - 19.3%
   * - Outline and starting utilization
     - 3:2, 53%, fixed at freeze
     - 191.16 x 127.44 um, 52.25%
   * - Static IR drop
     - at most 3% per rail
     - 1.63% VDD, 1.51% VSS (estimate)
   * - DRC and LVS
     - no error class beyond a stock block's; every pin on its net
     - 0 judged markers, 0 router violations; LVS pass
   * - Scan
     - 8 chains on ``clk``, 1 on ``ring_clk``
     - 7 x 934, 929 and 88 flops, every chain shifts
   * - Throughput and the random-stall run
     - 8 samples a cycle; no sample lost or repeated
     - 8.000; 24,000 samples matched on the RTL and both netlists
   * - Coverage and mutants
     - 90% lines and branches; 85% of 30, 70% of 20
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20
   * - Power at TT on the workload
     - reported
     - 47.5 mW, 37.9 mW of it in the SRAMs (estimate)

The mission's two runs
----------------------

The testbench's random-stall run, ``+test=stall,seed=1``, compares every beat with the reference
model and checks that no sample is lost or repeated. With seed 1 it runs 70,860 ``clk`` cycles through
two cases: the workload (2,000 beats, eight phases with stall rates from none to 80% of cycles, stall
lengths from 1 to 150 cycles, and symbol bubbles) and a random case (1,000 beats in five phases of
random rates). All 3,000 beats, 24,000 samples, were emitted in order and matched the model, with
8,612 stalled edges while a beat was on the DAC bus and 8,165 edges with the skid buffer full. It passed on the RTL, and on the
synthesized and final netlists in sign-off's gate simulation (gatesim, from three random starts and
from all ones).

The worst setup slack at SS from ``dac_stall`` and from the tap registers, reported apart from the
routed database by ``make routed-checks``:

.. list-table::
   :header-rows: 1

   * - From
     - Worst path ends at
     - Slack at SS
   * - ``dac_stall``
     - ``g_lane[0].u_arccos.u_sram.u_macro/addr_in[2]`` (an estimate, typical-only SRAM view)
     - +19.9 ps
   * - tap registers (1,152 under ``u_taps.g_tap``)
     - ``u_fir.g_lane[6].u_lane.u_final_q.g_level[1].g_compress.g_group[0].a[12]$_DFF_P_/D``
     - +41.2 ps

Hand-off views read back
------------------------

``make views`` wrote the views from the final database, and each was read once as the level above
would read it (``make read-back``'s three scripts, run on the views of this database):

.. code-block:: text

   read_back_macro: abstract of field_mapper, 191.16 x 127.44 um, 182 signal pins
   read_back_macro: u_block placed at 20.016 20.016 um, LOCKED
   read_back_macro: Liberty cell field_mapper, 182 of the abstract's 182 signal pins found
   read_back_macro: worst path inputs into the block, dac_stall to u_block/dac_stall, slack 444.3 ps with no delay outside the block
   read_back_macro: worst path block to the outputs, u_block/sym_ready to sym_ready, slack 750.9 ps with no delay outside the block
   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 3.9 ps, worst hold slack 27.4 ps
   read_back_sta: shift at SS, worst setup slack 623.7 ps, worst hold slack 48.4 ps
   read_back_pins: 182 pins in field_mapper_pin_order.cfg
   read_back_pins: 182 signal pins in field_mapper.lef, die 191.16 x 127.44 um
   read_back_pins: 184 labels in the top cell of 7_final.gds
   READ BACK PINS PASS

- The abstract and the SS Liberty view were read in a fresh OpenROAD session with the kit's cells.
  A top with one copy of the block, every pin wired to a port, linked, was placed as a macro, and
  timed from its Liberty arcs with a clock on ``clk`` and no delay outside the block.
- The netlist, the SPEF and the written SDC of each mode were read in a fresh OpenSTA session with
  the SS cell and SRAM views. Its ``func`` setup slack, +3.9 ps, equals sign-off's ``setup/func/SS`` (0.003915 ns) on the same path,
  ``u_input.history[1]`` to a lane 6 FIR register, and its hold slack, +27.4 ps, sign-off's
  ``hold/func/SS``.
- The abstract's 182 signal pins equal the pin order file's, each on its edge, and each has a label
  on its edge in the GDS's top cell (the two further labels are the supplies).
- The pins check was seen failing once, on a pin order with ``dac_stall`` renamed (two items).

Not read back: the TT and FF Liberty views (written like the SS view, each in a session with its one
corner loaded), the GDS's geometry beyond its labels (sign-off's DRC and LVS read it), and the
SRAMs' cells, which the kit ships empty.

What was run and what was not
-----------------------------

Run: ``make signoff`` at eight threads from a clean clone of 075700c, with every stage from
synthesis to the views, the own checks and a sign-off run; ``signoff run --record`` and ``signoff
run --release`` on its final database; ``make read-back``'s three scripts on its views; a clean-clone
``.ci/run`` of ef5cdca (CI record).

Not run or not judged: the TT and FF Liberty views were written but not read back; DRC ran on 52 of
the die's 260 windows, as sign-off draws them; the SRAMs have no layout and typical timing views
only, so their paths, power and drop are estimates; antenna rules, which the kit lacks; the ECO's
second pass and reroute of broken nets, which this pass did not need. The setup margin aim of
+15 ps at SS was not reached (+3.9 ps, closure record).
