Timing ECO on the routed database
=================================

``flow/field_mapper/eco.tcl`` repairs the last setup and hold misses on the routed database. It
reads the parasitics that ``flow/lib/extract.tcl`` extracted with the platform's rules, one file
for both corners, and stops without a change when nothing fails. Otherwise it takes out the
fillers, repairs with ``repair_timing``, legalizes only the new and resized cells, removes the wires
of every net whose pins changed, and routes those nets again from incremental global routes. The
slack figures include paths through the SRAMs, whose views are typical only, so they are
estimates.

The routed database failed setup by 5.7 ps at SS (one endpoint) and held +1.5 ps of hold at FF:

.. code-block:: text

   ECO on the routed database: setup at SS -5.7 ps (TNS -5.7 ps), hold at SS 24.0 ps, hold at FF 1.5 ps
   ECO: 3 cells added, resized or moved
   ECO: 10 nets routed again

Extraction in the routing session
---------------------------------

The first ECO extracted the parasitics in its own session, before the repair. The router then
found the whole design's wires broken and crashed:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 2340480 violations.
   Error: checkConnectivity break, net _00011_
   Error: net16633 2 pin not visited #guides = 6
   Segmentation fault

Extraction rewrites the wires in memory and drops the router's patches, so a session that routes
afterwards must not extract first. Extraction now runs in a session of its own
(``flow/lib/extract.tcl``), which writes ``6_route.spef``, and the ECO reads that file. The router
then started from a clean database, with no violation in its first passes.

ECO on the final run
--------------------

On the run with the third clock tree (``runs/cts.rst``) the routed database missed setup by 2.3 ps
at two endpoints. The repair changed seven cells and routed 25 nets again, and the router left no
violation after its second pass:

.. code-block:: text

   ECO on the routed database: setup at SS -2.3 ps (TNS -5.5 ps), hold at SS 25.2 ps, hold at FF 6.1 ps
   ECO: 0 pins over their slew or capacitance limit
   ECO: 7 cells added, resized or moved
   ECO: 25 nets routed again
   ECO: 0 violations left by the router
   ECO after the repair: setup at SS 5.8 ps (TNS 0.0 ps), hold at SS 25.2 ps, hold at FF 6.1 ps

The ECO checks hold in the functional mode only. Hold in scan shift is repaired once, with a margin
of 20 ps, at the end of the clock tree stage.

Setup margin, pin swaps and later passes (release 1.2)
------------------------------------------------------

The 1.125 GHz grade's release 1.2 pass (``FAx1`` trees, run ``pass_base_1_2``) reached the ECO with
setup -17.9 ps at SS on four endpoints, all in the symbol history's broadcast into lane 7's FIR
group trees. With the repair aimed at zero slack, each pass's own estimate stood above zero, and
the routed and extracted result fell short of it:

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - Estimated after the repair
     - Routed and extracted
   * - 1
     - 6 pin swaps, 3 slew buffers
     - +0.8 ps
     - -13.0 ps
   * - 2
     - 4 pin swaps, 1 VT swap
     - +1.8 ps
     - -3.9 ps
   * - 3
     - (stopped)
     - 
     - ``RSZ-0074``: failed to build tree from global routes for the driver of a net that pass 2
       had routed again

A pin swap is judged on the extracted wires of the pins before the swap, so its gain is not
known until the net is routed again. The script now repairs setup with a 10 ps margin, swaps no
pins, and leaves buffering out of passes after the first (``flow/field_mapper/eco.tcl``). On the
same routed database (commit 45cef36):

.. code-block:: text

   ECO func on the routed database: setup at SS -17.9 ps (TNS -30.2 ps), hold at SS 28.8 ps, hold at FF 7.6 ps
   pass 1: 22 VT swaps, 7 size-ups, 2 clones, 3 slew buffers; estimated +10.1 ps
   ECO func: 32 cells added, resized or moved
   ECO func: 102 nets routed again
   ECO func after the repair: setup at SS -1.1 ps (TNS -1.1 ps), hold at SS 28.8 ps, hold at FF 7.6 ps
   pass 2: 23 VT swaps; estimated +10.4 ps
   ECO func: 23 cells added, resized or moved
   ECO func: 75 nets routed again
   ECO func after the repair: setup at SS 10.2 ps (TNS 0.0 ps), hold at SS 28.8 ps, hold at FF 7.6 ps
   ECO shift: no path fails, so the database stands unchanged

VT swaps keep their estimate within 0.2 ps. The first pass's 11.2 ps gap comes with the size-ups
and clones: a clone's new net is timed without wires until it is routed (``EST-0027``, wire load
models). The margin covers that gap in two passes here. The ECO still makes no edit where nothing fails: the
1.2 GHz grade's routed database met setup at +4.5 ps (run ``pass_1g2_1_2``), so the margin was not
applied there.
