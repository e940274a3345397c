Views read back by their numbers
================================

Release 1.0's hand-off views were read back by their pins only. Nothing checked the slow Liberty
view's figures, and the macro read-back reported +444.3 ps from ``dac_stall`` and +750.9 ps to
``sym_ready`` with no delay outside the block. This run finds what a top that uses the view does
with the block's clock insertion, fixes the view and the read-back, and holds the view's port
slacks to the flat ones.

Every run here used the release database (7_final.odb of the closure pass) and the abstract,
netlist and parasitics of its views, copied and not rebuilt. The three Liberty views were rebuilt
from that database with the new views script at four threads, by the Makefile rule's commands.
Flat timing read the netlist, the parasitics and the ``func`` constraints at SS with the clock
propagated.

Where the insertion goes
------------------------

The release SS view gives ``clk`` min and max clock-tree paths of 211.6 and 265.4 ps and a
``dac_stall`` setup arc of 233.2 ps. Clock to ``sym_ready`` is 407.3 ps at 1.44 fF. Its arcs count
from the ``clk`` pin, because the view was written with the tree propagated. A top with one copy
of the view was timed once with an ideal clock and once with a propagated one:

.. code-block:: text

   ideal clock, dac_stall setup
                      889.0 ^ u_block/clk (field_mapper)
              -211.6  677.4   macro clock tree delay
              -233.2  444.3   library setup time
                      444.3   slack (MET)

   ideal clock, clock to sym_ready
     0.0    0.0 ^ u_block/clk (field_mapper)
   138.1  138.1 ^ u_block/sym_ready (field_mapper)

   propagated clock, dac_stall setup
                 0.0  889.0 ^ u_block/clk (field_mapper)
              -233.2  655.8   library setup time

With an ideal clock, OpenSTA places the block's registers on the ideal edge. It takes the view's
min clock-tree path off every capture and its max path off every launch, so the insertion is
counted not at all (444.3 = 889 - 211.6 - 233.2, and 138.1 = 403.5 - 265.4 at no load). With a
propagated clock the arcs are used as written, so the insertion is counted once, inside them.
Neither counts it twice.

.. list-table::
   :header-rows: 1

   * - Clock at the top
     - Block's insertion
     - Against the budgets
   * - ideal
     - not at all
     - optimistic, by 58.6 ps on ``dac_stall`` and 23.6 ps on the outputs (final SS view)
   * - propagated, budgets at the pin
     - once, in the arcs
     - the outside sits one insertion early
   * - propagated, budgets at the registers' arrival
     - once, in the arcs
     - the flat slack, within 2.1 ps (final SS view)

The release read-back used an ideal clock with no delay outside, so its two figures were the arcs
less the clock-tree paths. On this point the view was right and the read-back was wrong.

The budgets count from the clock arrival at the register nearest the mean. At SS that was
``u_taps.g_tap[3].coeff3_i[2]$_DFF_P_/CLK``, at 229.2 ps early and 269.0 ps late, and the mean
over every register was 249.1 ps. With the budgets put there and a propagated clock, the release
view still missed the flat slacks by 24 to 34 ps.

Three faults in the view
------------------------

``write_timing_model`` sets the session's derates aside. Views written from one session with the
derates, after ``unset_timing_derate``, and by the release flow were the same to the last digit
(setup arc 233.16548 ps, clock-tree paths 211.56647 and 265.37860 ps in all three). A derate at the
top reaches the block's clock-to-output arcs but never its setup and hold arcs, so the block's own
5% was lost on every input (+33.7 ps on ``dac_stall``).

The views script now writes the block's delays as SDF, scales them by the derates that the
constraints set (0.95 and 1.05, the SRAMs 0.90 and 1.10), reads them back and drops the derates,
then writes the view. Timed flat with those delays and no derate, the outputs gave the flat slacks
exactly (234.1, 370.0, 390.6 and 381.5 ps for ``sym_ready``, ``dac_data[80]``, ``[127]`` and
``[0]``). Reading the SDF gives about 100,000 warnings, one for each conditional arc that the writer
repeats after the unconditional one, which has already annotated the arc:

.. code-block:: text

   [WARNING STA-0191] ... cell FAx1_ASAP7_75t_SL IOPATH B -> CON not found.

The first view written so was 8.9 ps pessimistic on the outputs. Its SDF held the output drivers'
delays at the constraints' 5 fF, and the view adds the top's load on top. The script now sets the
output load to zero before it writes the SDF.

The next was 6.4 ps optimistic on the outputs. Without the constraints' driver, the first stage of
every input (the clock root buffer among them) was timed from an ideal slew, 19.5 ps against 24.2
ps behind the driver. The delays are now written in a session of their own with the driver. The SDF
writer puts the driver's own delay into the wire from each input:

.. code-block:: text

   without a driver   (INTERCONNECT clk clk_root1013/A (0.1713::0.2211) (0.1688::0.2212))
   with the driver    (INTERCONNECT clk clk_root1013/A (6.0944::7.7286) (5.2672::6.7665))

With those wires kept, the outputs came out 6.5 ps pessimistic, so the script leaves them out, and
the second session, which reads the SDF without the driver, times them itself.

Port slacks
-----------

``make read-back`` runs ``read_back_ports`` twice. The flat session reads the netlist, the
parasitics and the flow's mode constraints, and records the reference register's arrivals, each
budget as the constraints resolve it, and the setup slack of ``dac_stall``, ``sym_ready`` and the
worst DAC output. The top session links one copy of the block from the slow view, takes the clock,
uncertainty, drivers and loads from the same constraints, puts each budget at the reference
arrival, and fails any port whose slack differs from the flat one by more than 5 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Flat
     - Release view
     - Derated view
     - Final view
   * - ``dac_stall`` (to an SRAM address pin, an estimate)
     - +20.6 ps
     - +54.3 ps
     - +21.7 ps
     - +22.6 ps
   * - ``sym_ready``
     - +234.1 ps
     - +260.6 ps
     - +225.1 ps
     - +235.4 ps
   * - ``dac_data[80]``
     - +370.0 ps
     - +394.4 ps
     - +361.2 ps
     - +371.3 ps

The derated view is the first one written from the scaled SDF, with the output load still in it.
The flat ``dac_stall`` slack, +20.6 ps, is within 1 ps of sign-off's +19.9 ps, which extracts its
own parasitics.

.. list-table::
   :header-rows: 1

   * - SS view figure
     - Release view
     - Final view
   * - ``clk`` clock-tree paths, rise
     - 211.6 and 265.4 ps
     - 204.9 and 283.7 ps
   * - ``dac_stall`` setup, rise
     - 233.2 ps
     - 264.8 ps
   * - clock to ``sym_ready`` at 5.76 fF, rise
     - 419.4 ps
     - 454.9 ps

The check was seen failing on the release view, written the old way:

.. code-block:: text

   read_back_ports: FAIL dac_stall differs from the flat slack by +33.7 ps
   read_back_ports: FAIL sym_ready differs from the flat slack by +26.6 ps
   read_back_ports: FAIL dac_data[80] differs from the flat slack by +24.4 ps
   READ BACK PORTS FAIL (3 items)

It failed on a copy of the final view with the ``dac_stall`` setup raised by 10 ps (one item, -7.9
ps), on each intermediate view above, and in an empty work folder without the flat figures:

.. code-block:: text

   read_back_ports: FAIL /tmp/empty_rb/ports_flat_func.tcl is missing
   READ BACK PORTS FAIL (1 items)

Its own first version also failed, finding no early arrival before the search had run:

.. code-block:: text

   read_back_ports: FAIL no min clock arrival at u_taps.g_tap[3].coeff3_i[2]$_DFF_P_/CLK

The macro read-back now propagates the clock, so its figures are the view's arcs counted from the
``clk`` pin.

``make read-back`` on the rebuilt views, with the release GDS, passed every script:

.. code-block:: text

   read_back_macro: abstract of field_mapper, 191.16 x 127.44 um, 182 signal pins
   read_back_macro: u_block placed at 20.016 20.016 um, LOCKED
   read_back_macro: Liberty cell field_mapper, 182 of the abstract's 182 signal pins found
   read_back_macro: worst path inputs into the block, dac_stall to u_block/dac_stall, slack 624.2 ps with no delay outside the block, from the clk pin
   read_back_macro: worst path block to the outputs, u_block/sym_ready to sym_ready, slack 460.3 ps with no delay outside the block, from the clk pin
   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 3.9 ps, worst hold slack 27.4 ps
   READ BACK STA DONE
   read_back_sta: shift at SS, worst setup slack 623.7 ps, worst hold slack 48.4 ps
   READ BACK STA DONE
   read_back_ports: budgets count from u_taps.g_tap[3].coeff3_i[2]$_DFF_P_/CLK, clock at 229.2 ps early and 269.0 ps late
   read_back_ports: flat -from dac_stall, dac_stall to g_lane[0].u_arccos.u_sram.u_macro/addr_in[2], slack 20.6 ps
   read_back_ports: flat -to sym_ready, u_input.sym_ready$_SDFF_PP0_/QN to sym_ready, slack 234.1 ps
   read_back_ports: flat -to dac_data[80], g_lane[5].u_drive.out_codes[0]$_SDFF_PP0_/QN to dac_data[80], slack 370.0 ps
   READ BACK PORTS PASS
   read_back_ports: field_mapper_SS.lib, budgets outside the block at 229.2 ps early and 269.0 ps late, tolerance 5.0 ps
   read_back_ports: -from dac_stall, top 22.6 ps, flat 20.6 ps, difference +2.1 ps
   read_back_ports: -to sym_ready, top 235.4 ps, flat 234.1 ps, difference +1.4 ps
   read_back_ports: -to dac_data[80], top 371.3 ps, flat 370.0 ps, difference +1.4 ps
   READ BACK PORTS PASS
   read_back_pins: 182 pins in field_mapper_pin_order.cfg
   read_back_pins: 182 signal pins in field_mapper.lef, die 191.16 x 127.44 um
   read_back_pins: 184 labels in the top cell of 7_final.gds
   read_back_pins: every pin of the pin order is in the abstract and labelled in the GDS, on its edge
   READ BACK PINS PASS
   READ BACK PASS

What was run and what was not
-----------------------------

Run: the top experiments above in OpenSTA, flat timing at SS, the three Liberty views from the
release database, and ``make read-back`` on them.

Not run: a hold comparison of the ports, and a top whose own tree balances the block. The TT and
FF views are written like the SS view but not compared with flat timing, and the mean insertion
was measured at SS only. The abstract, netlist, parasitics and the two mode constraints were copied
from the release views. Every figure through an SRAM rests on its typical-only view and is an
estimate.
