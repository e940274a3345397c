Hold in shift mode at the chain heads
=====================================

Both full sign-off runs failed hold in ``shift`` at the first flop of five chains, by 37 ps at every
corner, on a path with no buffer: ``scan_in[5]``, its input buffer, and the scan input of
``u_config.memory_write_data[12]``. The clock-tree stage had repaired hold in ``shift`` and reported
+49.6 ps, and its session found no path from ``scan_in[5]`` at all.

Cause
-----

In ``shift`` the constraints hold ``scan_mode`` at 1, and so the test enable of every clock gate.
OpenROAD's timer passes no clock edge through an ``ICGx*`` cell whose enable or test enable is
held at 1, so in the flow's session every gated register had no clock. The failing chain heads are
all behind clock gates (``u_config.u_gate_access`` and the like), so their scan inputs had no
check, and the port budgets took their reference register from the ungated ones alone. Sign-off
times the gated registers, and found the misses.

A session on the second pass's final database with the constraints read as written gave "No paths
found" from ``scan_in[5]``. With ``scan_mode`` left free, the same session reported the sign-off
run's paths:

.. code-block:: text

   u_config.memory_write_data[12]$_DFF_P_/SI   279.93  240.66  -39.27 (VIOLATED)
   u_config.access_command[3]$_DFF_P_/SI        280.10  241.09  -39.01 (VIOLATED)
   u_config.access_command[1]$_DFF_P_/SI        276.84  247.05  -29.79 (VIOLATED)
   u_taps.g_tap[19].coeff3_q[2]$_DFF_P_/SI       276.39  252.59  -23.80 (VIOLATED)
   u_taps.g_tap[11].coeff3_q[2]$_DFF_P_/SI       274.90  260.61  -14.28 (VIOLATED)

Fix
---

The ``shift`` constraints set the case on ``scan_mode`` unless ``::scan_mode_free`` is set, and
only the flow's own shift sessions set it: the hold repair after the clock tree, and a second ECO
round on the routed database (``ECO_MODE=shift``) after the functional one. Sign-off reads the
constraints as written. The shift round repairs hold alone, with a margin of 15 ps, since shift
runs at a tenth of the functional clock.

Tried on a copy of the second pass's ECO database, the shift round gave:

.. code-block:: text

   ECO shift on the routed database: setup at SS 633.5 ps (TNS 0.0 ps), hold at SS -36.3 ps, hold at FF -34.7 ps
   ECO shift: 16 cells added, resized or moved
   ECO shift: 26 nets routed again
   ECO shift: 0 violations left by the router
   ECO shift after the repair: setup at SS 633.4 ps (TNS 0.0 ps), hold at SS 16.5 ps, hold at FF 0.4 ps

That round used a margin of 5 ps, which left 0.4 ps at FF; the margin is now 15 ps. The third
pass runs both fixes from the clock tree on.
