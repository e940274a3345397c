Field mapper integration notes
==============================

The field mapper is delivered as a flat hard macro for the ASAP7 kit. You place four of them on the
chip, one per wavelength, each abutting its DAC gearbox on the north edge. This page tells you what
the macro's views contain and what the level above must provide. The ports and their transfers are
described in the interface description, and the design itself in the specification.

Views
-----

``make views`` writes the hand-off views to ``build/field_mapper/views/`` from the final database.
``make finish`` writes the GDS beside the final database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``7_final.gds``
     - the routed, filled block, with the kit's cells as instances and the SRAM cells empty
   * - abstract
     - ``field_mapper.lef``
     - outline, signal pins on their edges, supply pins on M9, obstructions on M1 to M9
   * - timing
     - ``field_mapper_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one view per corner, each written in sessions with only that corner loaded
   * - netlist
     - ``field_mapper.v``
     - the scan-inserted netlist of the final database
   * - parasitics
     - ``field_mapper.spef``
     - extracted from the final database with the kit's rules
   * - constraints
     - ``field_mapper_func.sdc``, ``field_mapper_shift.sdc``
     - the block's constraints by mode, as the sign-off timing reads them
   * - pin order
     - ``field_mapper_pin_order.cfg``
     - every signal pin by edge, in order along the edge

The timing views are written from constraints without a driving cell on the inputs or a load on the
outputs, because the level above adds its own driver and load. Each view's arcs count from the
``clk`` pin with the clock propagated through the block's tree, so the block's insertion is already
inside every setup, hold and clock-to-output arc. The arcs also carry the block's own 5% on-chip
variation (10% on the SRAMs), so when you time the level above from these views, leave the
block's instance out of your derates. The SRAM macros
have only a typical timing view, so every figure that passes through them is an estimate.

Outline and pins
----------------

The die is 191.16 um wide and 127.44 um high (24,361.4 um2), a 3:2 rectangle with the long side
north. The core is inset by 2.16 um on every side (186.84 by 123.12 um, 23,003.7 um2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``dac_data[127:0]`` in the gearbox's lane order, lane 0 at the west and arm A before arm B in
       each lane, then ``dac_valid`` and ``dac_stall`` at the centre
   * - south
     - ``sym_valid``, ``sym_data[7:0]`` and ``sym_ready``, at the centre
   * - west
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
       ``scan_mode``, ``scan_in[8:0]`` and ``scan_out[8:0]``
   * - southwest corner
     - ``clk``

Pins on the north and south edges and ``clk`` are on M5, and pins on the west edge are on M4.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, running north to south
over the whole core height. A VDD strap starts 5.4 um from the west edge and a VSS strap 10.8 um
from it, and each net repeats every 10.8 um. The block uses M1 to M7 for signals and has power
straps on M1, M2 and M5 to M9, so the level above routes over the block only on layers above M9, or
joins the M9 straps with its own grid. The block's own static drop is given for feeds on all its M9
straps, so the level above must add the drop of its own grid to the bumps.

Clocks
------

``clk`` enters at the southwest corner and reaches every register, clock gate and SRAM through a
trunk of large buffers, placed by script, and a balanced tree below it. Treat the block's ``clk``
pin as a clock sink whose registers lie one insertion behind it. Balance the gearbox flops fed from
the same root to the block pin's arrival plus the block's mean insertion, never to the pin itself,
because the port budgets count from the mean clock arrival at the block's registers. The figures
in this section come from each grade's release 1.2 pass: the 1.125 GHz grade's from run
``pass_base_1_2``, the 1.2 GHz grade's from run ``pass_1g2_1_2`` (both commit 45cef36). The first
table gives the routed database with extracted parasitics and without on-chip variation, measured
at the register and SRAM clock pins (``make routed-checks``).

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.125 GHz: latest, earliest register, skew
     - 1.2 GHz: latest, earliest register, skew
   * - SS
     - 281.2, 233.6, 47.6 ps
     - 282.4, 238.2, 44.2 ps
   * - TT
     - 222.6, 189.8, 32.8 ps
     - 226.8, 194.2, 32.6 ps
   * - FF
     - 192.6, 165.8, 26.8 ps
     - 198.2, 171.6, 26.6 ps

Each Liberty view gives the ``clk`` pin a min and a max clock-tree path: the earliest and the
latest clock arrival at the block's registers, clock gates and SRAMs, counted from the pin, with
the block's on-chip variation (early for min, late for max). The views give, for the rising edge:

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.125 GHz: min, max clock-tree path
     - 1.2 GHz: min, max clock-tree path
   * - SS
     - 203.6, 287.4 ps
     - 207.9, 288.7 ps
   * - TT
     - 166.4, 228.0 ps
     - 170.5, 232.4 ps
   * - FF
     - 147.0, 197.8 ps
     - 151.4, 203.7 ps

The port budgets count from the mean clock arrival over every register (sign-off's figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - 1.125 GHz
     - 1.2 GHz
   * - SS
     - 250.7 ps
     - 250.1 ps
   * - TT
     - 201.3 ps
     - 202.8 ps
   * - FF
     - 175.5 ps
     - 178.5 ps

The register nearest that mean, whose arrival the read-back uses, sees its clock 230.2 ps (early)
and 271.1 ps (late) after the pin at SS in the 1.125 GHz grade, and 229.4 and 270.8 ps in the
1.2 GHz grade. Balance the gearbox flops to the pin's arrival plus the mean, about 250 ps at SS in
either grade, so that the pin is reached that much before them. A top timed this way from the SS
view gave the flat slack of each port within 5 ps (estimates for ``dac_stall``, since its path ends
on an SRAM):

.. list-table::
   :header-rows: 1

   * - Port
     - 1.125 GHz: flat, top
     - 1.2 GHz: flat, top
   * - ``dac_stall``
     - +13.3, +15.4 ps
     - +11.9, +14.2 ps
   * - ``sym_ready``
     - +243.2, +244.6 ps
     - +216.5, +217.9 ps
   * - the worst DAC bit (``dac_data[82]`` at 1.125 GHz, ``dac_data[16]`` at 1.2 GHz)
     - +366.4, +367.8 ps
     - +314.3, +316.1 ps

``make read-back`` checks this agreement, within 5 ps, on every build. The run record "Views read
back by their numbers" gives the cause and the method.

Don't balance to either clock-tree path. A tree builder that takes the max path as the block's
insertion (OpenROAD's takes the mean of its rise and fall values, 300.3 ps at SS) puts the gearbox
flops 50 ps later than the budgets assume, which takes that much from the ``dac_stall`` path and
gives it to the DAC bus. This was read from the views and OpenROAD's source, and not run at a top.

Before your tree is built, note that OpenSTA places the block's registers on an ideal clock's
edge. It takes the view's min clock-tree path off every capture in the block and the max path off
every launch, so the insertion is counted not at all. With the budgets against an ideal clock, the
release 1.0 database's SS view read 58.6 ps optimistic on ``dac_stall`` and 23.6 ps on
``sym_ready`` and ``dac_data[80]``. With a propagated clock the insertion is counted once, inside
the view's arcs.

``ring_clk`` is asynchronous to ``clk``. Only the ring node and the ring side of the crossing use
it.

Boundary timing
---------------

Every input and output budget counts from the mean clock arrival at the block's registers, so the
budgets hold for the tree as built.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block, 1.125 GHz
     - Budget outside the block, 1.2 GHz
   * - ``sym_*`` inputs and ``sym_ready``
     - 445 ps of the 889 ps period
     - 417 ps of the 833 ps period
   * - ``dac_stall``
     - 311 ps, from a register in the gearbox
     - 291 ps, from a register in the gearbox
   * - ``dac_data`` and ``dac_valid``
     - 355 ps, to registers in the gearbox
     - 333 ps, to registers in the gearbox
   * - ``ring_*`` data
     - 4 ns of the 10 ns ring period
     - the same
   * - ``scan_in`` and ``scan_out``
     - 4 ns of the 10 ns shift period, in ``shift`` only
     - the same

The two grades have the same pins, outline and latency, so either drops into the same place. You
take the grade's views from its own build folder (``build/field_mapper`` or
``build/field_mapper_1g2``), and its constraints from ``constraints/field_mapper_func.sdc`` with
``GRADE`` set to ``1g2`` for the faster grade.

Every port is driven by, or loaded as, a ``BUFx2_ASAP7_75t_L`` with 5 fF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low
and asynchronous at the pins, and each passes through a three-stage synchronizer. Counting rising
edges of the domain's clock from the pin's change, ``sym_ready``, ``dac_valid`` and
``ring_out_valid`` are low from the third edge after the pin falls, and every other register with a
reset value is cleared at the fourth. After the pin rises the domain runs normally from the fourth
edge, and those three port registers can rise from the fifth. Each edge comes one later when the
pin changes close to an edge. Keep both clocks running during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Order
   * - ``rst_n``
     - 30 ns (3 ``ring_clk`` periods)
     - any; the ring side sees it through its own synchronizer and returns a frame in service with
       the reset status
   * - ``ring_rst_n``
     - 30 ns (3 ``ring_clk`` periods)
     - any; an access that the ``clk`` side has started completes

The two resets may be applied and released in either order or together. After ``rst_n`` the block
is in standby with its registers at their reset values, and a run starts only after a write of
``run`` = 1 over the ring, which loads the taps and clears the symbol history. SRAM contents and the
tap registers are kept through a reset. The four-state simulation of the final netlist (``make
scan-xstate``) shows no control output unknown after reset with ``dac_stall`` at 0, 1 and X.

Modes and scan
--------------

Hold ``scan_en`` and ``scan_mode`` low in functional operation. For scan shift, hold both high and
run both clocks at 10 ns. Nine chains shift at once:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan in, scan out
     - Flip-flops
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 934 on chains 0 to 6, 929 on chain 7
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 88

``scan_mode`` opens every clock gate, so each chain shifts on every edge. The kit's scan flip-flop
has only an inverted output, so a chain inverts its data an odd or even number of times, and the
scan shift simulation (``make scan-shift``) prints each chain's length and parity. The chains
insert no lockup latch, so the level above must not join two of them on different clocks. Shift
timing is signed off at 100 MHz in the ``shift`` mode. Release 1.2's passes (runs ``pass_base_1_2``
and ``pass_1g2_1_2``) give:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup slack at SS
     - Hold slack at SS, TT, FF
   * - 1.125 GHz
     - +492.1 ps
     - +28.8, +15.9, +7.9 ps
   * - 1.2 GHz
     - +552.4 ps
     - +30.3, +18.0, +7.4 ps

Power and layers
----------------

The supply pins are ``VDD`` and ``VSS``, the block's M9 straps described above. The block uses M1
to M7 for signals and M1, M2 and M5 to M9 for its grid. Route nothing of the level above over the
block below M10, and join the M9 straps with your own grid or bumps. The block needs no keep-out
beyond its outline, since its pins lie on the die edge and its cells and SRAMs keep 2.16 um inside
it.

The specification limits the static IR drop to 3% of each rail, taking each ``fakeram7_64x28`` at
1.0 mW and the ``fakeram7_256x32`` at 1.5 mW. The drop of the level above adds to the block's own,
so the chip's grid and bumps must stay within what the block leaves of the 3% up to the block's
straps. Release 1.2's passes (runs ``pass_base_1_2`` and ``pass_1g2_1_2``) give, with the block fed
on all its M9 straps and drawing its power at TT on the sustained workload (estimates, since the
SRAMs' power comes from their typical views):

.. list-table::
   :header-rows: 1

   * - Grade
     - Block's own drop, VDD and VSS
     - Left to the level above, VDD and VSS
     - Power, of it in the nine SRAMs
   * - 1.125 GHz
     - 1.63%, 1.51%
     - 1.37%, 1.49%
     - 47.6 mW, 37.9 mW
   * - 1.2 GHz
     - 1.71%, 1.58%
     - 1.29%, 1.42%
     - 49.6 mW, 39.7 mW

SRAM views
----------

The kit's ``fakeram7_256x32`` and ``fakeram7_64x28`` have a typical timing view only. Every path
into or out of them and their power are estimates until views at SS and FF exist. That includes the
``dac_stall`` path into an arccos SRAM address, +13.3 ps at SS in the 1.125 GHz grade and +11.9 ps
in the 1.2 GHz grade (release 1.2's passes). Replace the macros with the chip's own memories
before tape-out and repeat the sign-off of this block.
