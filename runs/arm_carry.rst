Always-zero carry bits in the arm products
==========================================

Each arm drive keeps its phase-times-gain product in carry-save form across the P12 registers. A
probe of the second full pass found bits 0 to 5 of the final carry row always zero, so the
registers that held them, and the cells that fed only them, served no output. The full adders are
instantiated kit cells, so synthesis could not see through them to fold the constant.

Yosys's SAT solver proves the fact on the RTL of ``gain_product`` with a model of the full
adder cell, for both arms and for every phase, theta and gain (``make formal``, part of
``make test``). One bit higher the proof fails, as it must (``make formal-bad``):

.. code-block:: text

   prove_carry: arm A: carry bits 5 to 0 are always 0, proved
   prove_carry: arm B: carry bits 5 to 0 are always 0, proved
   prove_carry: arm A: carry bits 6 to 0 can be 1, counterexample in build/formal/bad/carry_7_0.log
   prove_carry: arm B: carry bits 6 to 0 can be 1, counterexample in build/formal/bad/carry_7_1.log

The fix registers carry bits 30 to 6 only and gives the code adder zeros below them, a change of
six lines in ``arm_drive`` (a local parameter of 6 bits, the narrower P12 carry registers, and the
zeros appended at ``dac_code``). The same proof showed bit 30 of the sum row always 1, which
synthesis already folds. The change comes after the RTL freeze, with review finding P4 as its
reason. ``make test`` passed all 12 bench runs on it, and the first synthesis changed as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ``g_lane*.u_drive``
     - 17,690
     - 17,087
     - 1,056
     - 928
   * - whole block
     - 81,001
     - 80,294
     - 7,682
     - 7,554

The other units moved by a few dozen cells, as the mapper's choices shift with any change.

Full pass with the change
-------------------------

The change went through the whole flow from a clean checkout (``make signoff``, row
``pass4_arm_carry`` of the run table). Placement, the clock tree, global and detailed routing
completed. The functional ECO round then left hold at FF 0.3 ps short at the tap SRAM's address
pins, and the shift round, which repairs hold on every endpoint of that mode, inserted 71 buffers.
Its incremental routing stopped on the clock trunk's net ``clk_branch_lanes_net11343``, whose
wires it had not removed:

.. code-block:: text

   ECO func after the repair: setup at SS 1.7 ps (TNS 0.0 ps), hold at SS 28.1 ps, hold at FF -0.3 ps
   ECO shift: 71 cells added, resized or moved
   ECO shift: 141 nets routed again
   Error: checkConnectivity break, net clk_branch_lanes_net11343
   [ERROR DRT-0206] checkConnectivity error.

The frozen RTL therefore stands in the released database, and the finding stays open. Two fixes
are due before the change runs again: the functional round must end with hold met at its margin,
and a round must remove the wires of a net that the router reports broken and route it again.
