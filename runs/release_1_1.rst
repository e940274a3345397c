Release 1.1
===========

Release 1.1 is one RTL in two speed grades. The 1.125 GHz grade is the database that ``make
signoff`` built from a clean clone of commit 6888aee at eight threads (run ``pass_base_1_1``). The
1.2 GHz grade's pass, ``make signoff GRADE=1g2`` at six threads from the same commit, reached
detailed routing, so that grade is not signed off in this release. The commits after 6888aee change
the views, the project's checks, tests and documents, and no input of a flow stage up to the final
database.

Verdicts
--------

``signoff run signoff/field_mapper.toml --record`` on the 1.125 GHz grade's final database renewed
``runs/signoff.csv``. ``signoff run --release`` on the same database, with the locked limits beside
the clone, compared the run with that record and applied the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1302 s
   PASS  gatesim      24 of 24 items passed, 3983 s
   PASS  mutants      2 of 2 items passed, 4081 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pass's own checks gave ``SCAN SHIFT PASS`` and ``XSTATE PASS``. Its routed checks failed only
on the starting utilization, which the floorplan check of commit 11bfbac reports as open from the
pending list, and ``make routed-checks`` with that check then gave ``ROUTED CHECKS PASS`` on the same
database. The make's own sign-off run was stopped once the ``--record`` run had started, to leave
the cores to the 1.2 GHz pass.

The 1.2 GHz grade has no verdict. Its placement at 833 ps gave +17.0 ps (TNS 0) and its global
routing -3.0 ps on one endpoint with no overflow, within the route gate (grade record). Its
detailed routing was stopped once by mistake and started again from the global-routing database,
and it had not finished when this release was written.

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
     - not routed (placed +17.0 ps, global route -3.0 ps)
   * - Hold at SS, TT, FF in ``func``
     - +27.4, +15.7, +9.9 ps
     - +30.0, +17.0, +8.6 ps
     - not routed
   * - Setup and hold at SS, TT, FF in ``shift``
     - +623.7 ps; +27.4, +15.7, +10.3 ps
     - +591.4 ps; +30.0, +16.0, +6.1 ps
     - not routed
   * - From ``dac_stall``, from the tap registers, into the CORDIC
     - +19.9, +41.2, +17.3 ps
     - +15.2, +207.7, +15.4 ps
     - placed +23.6 and +105.3 ps
   * - Clock insertion at SS, TT, FF
     - 277.7, 220.9, 190.9 ps
     - 281.4, 226.1, 196.9 ps
     - not routed
   * - Clock skew at SS, TT, FF
     - 43.6, 30.4, 23.7 ps
     - 42.9, 31.7, 25.2 ps (73.7, 54.9, 45.1 ps with the gates' pins)
     - not routed
   * - SLVT share
     - 19.3%
     - 19.3% (20,753 of 107,489 cells)
     - placed 21.0%
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.51%
     - 1.63%, 1.51%
     - not routed
   * - Power at TT on the workload
     - 47.5 mW
     - 47.3 mW, 37.9 mW of it in the SRAMs
     - not routed
   * - Cells at synthesis, placed
     - 80,463; 92,603
     - 97,142; 107,489
     - 97,151 (flow count) at synthesis
   * - Cell area, utilization routed
     - 12,172 um2, 57.8%
     - 13,934 um2, 65.5%
     - placed 14,168 um2
   * - Starting utilization
     - 52.25%
     - 60.66% (pending)
     - 60.66% (pending)
   * - DRC, router, LVS
     - 0 judged, 0, pass
     - 0 judged (33,464 stock markers), 0, pass
     - not routed
   * - Coverage, mutants
     - 100%, 100%; 30 of 30, 20 of 20
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20
     - same RTL

The mission's random-stall run
------------------------------

The testbench's ``+test=stall,seed=1`` run passed on the RTL and, in sign-off's gate simulation, on
the 1.125 GHz grade's synthesized and final netlists (``synth/test=stall,seed=1`` and
``final/test=stall,seed=1``, each from three random starts and from all ones). It was not run on
the 1.2 GHz grade's final netlist, which does not exist yet.

Views and read-back
-------------------

``make views`` with the two-session Liberty writer and ``make read-back`` ran on the 1.125 GHz
grade's final database:

.. code-block:: text

   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 8.2 ps, worst hold slack 30.0 ps
   read_back_sta: shift at SS, worst setup slack 591.4 ps, worst hold slack 40.8 ps
   read_back_ports: -from dac_stall, top 17.2 ps, flat 15.2 ps, difference +2.1 ps
   read_back_ports: -to sym_ready, top 246.6 ps, flat 245.2 ps, difference +1.4 ps
   read_back_ports: -to dac_data[16], top 354.8 ps, flat 353.1 ps, difference +1.8 ps
   READ BACK PINS PASS
   READ BACK PASS

The read-back's STA equals sign-off's setup and hold at SS in ``func``. Neither was run for the
1.2 GHz grade.

CI
--

``.ci/run`` from a clean clone of commit 3e1922c, at six threads beside the 1.2 GHz pass's detailed
routing, ended with ``CHECK FLOORPLAN PASS`` (the starting utilization reported open) and ``ci:
PASS`` in about 25 minutes. An earlier run on commit 7d5545f, at four threads beside both passes,
took 26 minutes and failed only on the starting utilization.

What was not run
----------------

- The 1.2 GHz grade's detailed routing, ECO, final database, views, read-back, own checks and
  sign-off runs.
- Hold at the ports in the read-back, and the TT and FF views against flat timing.
