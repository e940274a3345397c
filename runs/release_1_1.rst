Release 1.1
===========

Release 1.1 is one RTL in two speed grades. Each grade's final database is the one that ``make
signoff`` built from a clean clone of commit 6888aee: the 1.125 GHz grade at eight threads (run
``pass_base_1_1``) and the 1.2 GHz grade at six (run ``pass_1g2_1_1``). The 1.2 GHz grade's
detailed routing was stopped once by mistake and started again from its global-routing database in
a clean clone of commit 11bfbac, whose stage inputs equal 6888aee's. The commits after 6888aee
change the views, the project's checks, tests, documents and the sign-off configuration (the
1.2 GHz grade's power workload), and no input of a flow stage up to the final database.

Verdicts
--------

``signoff run --record`` on each final database renewed its rows of ``runs/signoff.csv``; for the
1.2 GHz grade the power and drop rows came from a second ``--record --only power,ir`` run once its
workload ran at 833 ps (the first run failed ``power`` on the workload's period, 889 ps, and so
could not judge ``ir``). ``signoff run --release`` on the same databases, from clean clones with the
locked limits beside them, compared each run with that record and applied the release bars.

Both grades from a clean clone of commit 7946a1b, whose build folder held the two final databases
(``--release``, seven jobs each, side by side). The 1.125 GHz grade:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 1440 s
   PASS  slack        36 of 36 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 2685 s
   PASS  gatesim      24 of 24 items passed, 2900 s
   PASS  mutants      2 of 2 items passed, 2959 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2 GHz grade:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 833 s
   PASS  power        4 of 4 items passed, 1373 s
   PASS  ir           2 of 2 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2543 s
   PASS  gatesim      24 of 24 items passed, 2937 s
   PASS  mutants      2 of 2 items passed, 2940 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same two verdicts came before from clean clones of commit 59c24fa (1.125 GHz) and abc5f63
(1.2 GHz), the commit that set the grade's power workload.
An earlier ``--release`` run of the 1.125 GHz grade, from a clean clone of commit 6888aee, gave the
same verdict (29 passed, lock 3 of 3, record 18 of 18).

The project's own checks passed on both databases: ``ROUTED CHECKS PASS`` (the starting
utilization reported open from the pending list), ``SCAN SHIFT PASS`` and ``XSTATE PASS``.
``make read-back`` gave ``READ BACK PASS`` for both grades.

Figures
-------

Setup, hold, drop, power and the cell counts are sign-off's (``--record`` run). Insertion, skew,
the stall, tap and CORDIC slacks and the SLVT share are ``make routed-checks``. Figures through the
SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, release 1.0
     - 1.125 GHz, release 1.1
     - 1.2 GHz, release 1.1
   * - Setup at SS, TT, FF in ``func``
     - +3.9, +152.5, +219.3 ps
     - +8.2, +152.8, +225.7 ps
     - +4.5, +134.6, +202.8 ps (placed +17.0, global route -3.0)
   * - Hold at SS, TT, FF in ``func``
     - +27.4, +15.7, +9.9 ps
     - +30.0, +17.0, +8.6 ps
     - +30.3, +18.0, +9.1 ps
   * - Setup and hold at SS, TT, FF in ``shift``
     - +623.7 ps; +27.4, +15.7, +10.3 ps
     - +591.4 ps; +30.0, +16.0, +6.1 ps
     - +552.4 ps; +30.3, +18.0, +7.4 ps
   * - From ``dac_stall``, from the tap registers, into the CORDIC
     - +19.9, +41.2, +17.3 ps
     - +15.2, +207.7, +15.4 ps
     - +11.9, +148.4, +11.4 ps
   * - Clock insertion at SS, TT, FF
     - 277.7, 220.9, 190.9 ps
     - 281.4, 226.1, 196.9 ps
     - 282.4, 226.8, 198.2 ps
   * - Clock skew at SS, TT, FF
     - 43.6, 30.4, 23.7 ps
     - 42.9, 31.7, 25.2 ps (73.7, 54.9, 45.1 ps with the gates' pins)
     - 44.2, 32.6, 26.6 ps (75.5, 55.9, 46.7 ps with the gates' pins)
   * - SLVT share
     - 19.3%
     - 19.3% (20,753 of 107,489 cells)
     - 19.9% (21,393 of 107,701 cells)
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.51%
     - 1.63%, 1.51%
     - 1.71%, 1.58%
   * - Power at TT on the workload
     - 47.5 mW
     - 47.3 mW, 37.9 mW of it in the SRAMs
     - 49.6 mW at 833 ps, 39.7 mW of it in the SRAMs
   * - Cells at synthesis, placed
     - 80,463; 92,603
     - 97,142; 107,489
     - 97,142; 107,701
   * - Cell area, utilization routed
     - 12,172 um2, 57.8%
     - 13,934 um2, 65.5%
     - 13,965 um2, 65.6%
   * - Starting utilization
     - 52.25%
     - 60.66% (pending)
     - 60.66% (pending)
   * - DRC, router, LVS
     - 0 judged, 0, pass
     - 0 judged (33,464 stock markers), 0, pass
     - 0 judged (33,301 stock markers), 0, pass
   * - Coverage, mutants
     - 100%, 100%; 30 of 30, 20 of 20
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20
     - same RTL

The mission's random-stall run
------------------------------

The testbench's ``+test=stall,seed=1`` run passed on the RTL and, in sign-off's gate simulation, on
the 1.125 GHz grade's synthesized and final netlists (``synth/test=stall,seed=1`` and
``final/test=stall,seed=1``, each from three random starts and from all ones). The same run passed
on the 1.2 GHz grade's two netlists in its ``--record`` run, as did ``test=stall_each`` on both
grades. The bench runs the clock at the base period in gate simulation, which has no cell delays,
so the grade's period does not enter these runs.

Views and read-back
-------------------

``make views`` with the two-session Liberty writer and ``make read-back`` ran on each grade's final
database. Each Liberty view is written in sessions of its own with its one corner loaded, from
constraints without the input driver. The 1.125 GHz grade:

.. code-block:: text

   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 8.2 ps, worst hold slack 30.0 ps
   read_back_sta: shift at SS, worst setup slack 591.4 ps, worst hold slack 40.8 ps
   read_back_ports: -from dac_stall, top 17.2 ps, flat 15.2 ps, difference +2.1 ps
   read_back_ports: -to sym_ready, top 246.6 ps, flat 245.2 ps, difference +1.4 ps
   read_back_ports: -to dac_data[16], top 354.8 ps, flat 353.1 ps, difference +1.8 ps
   READ BACK PINS PASS
   READ BACK PASS

The 1.2 GHz grade, from a clean clone of commit 59c24fa on the same build folder:

.. code-block:: text

   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 4.5 ps, worst hold slack 30.3 ps
   read_back_sta: shift at SS, worst setup slack 552.4 ps, worst hold slack 42.3 ps
   read_back_ports: -from dac_stall, top 14.2 ps, flat 11.9 ps, difference +2.3 ps
   read_back_ports: -to sym_ready, top 217.9 ps, flat 216.5 ps, difference +1.4 ps
   read_back_ports: -to dac_data[16], top 316.1 ps, flat 314.3 ps, difference +1.8 ps
   READ BACK PINS PASS
   READ BACK PASS

In both grades the read-back's STA equals sign-off's setup and hold at SS in ``func``.

CI
--

``.ci/run`` from a clean clone of commit 3e1922c, at six threads beside the 1.2 GHz pass's detailed
routing, ended with ``CHECK FLOORPLAN PASS`` (the starting utilization reported open) and ``ci:
PASS`` in about 25 minutes. An earlier run on commit 7d5545f, at four threads beside both passes,
took 26 minutes and failed only on the starting utilization.

What was not run
----------------

- No ECO edit in the 1.2 GHz grade: the routed database met setup and hold in both modes (setup
  +4.5 ps, FF hold +9.3 ps in ``func`` at the flow's own report), so both ECO rounds left it
  unchanged, and the ECO's edit path is still unexercised in this release.
- The make's own sign-off run of the 1.2 GHz grade was ended by a session stop after its own
  checks had passed. Its verdicts come from the ``--record`` and ``--release`` runs on the same
  database, and its own checks were run again by make targets from a clean clone of commit 59c24fa.
- Hold at the ports in the read-back, and the TT and FF views against flat timing.
