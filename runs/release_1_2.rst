Release 1.2
===========

Release 1.2 brings the 1.125 GHz grade back to the specification's 53% starting utilization, within a
point, in the frozen outline, with its timing kept. The 1.2 GHz grade keeps release 1.1's build and
stays on the pending list at 60.66%. The area recovery run record gives the accounting, the plan and
the five attempts at 833 ps.

Each grade's database comes from ``make signoff`` in a clean clone:

- 1.125 GHz (run ``pass_base_1_2``, eight threads): a clean clone of commit 023af9e that ran to the
  routed database. Its first ECO's third pass stopped on ``RSZ-0074`` (timing ECO record, "Setup
  margin, pin swaps and later passes"). The checkout was then moved to commit 45cef36, which changes
  the ECO script, the 1.2 GHz package, and adds the products' ``PRODUCT_GATE_FIRST_BIT`` parameter,
  0 in the 1.125 GHz package. ``make signoff`` synthesized again, gave a netlist equal to the first one (the floorplan
  stage's inputs were unchanged, so it did not run), and ran the ECO again from the routed database,
  then the final database, the views and the project's own checks.
- 1.2 GHz (run ``pass_1g2_1_2``, six threads): a clean clone of commit 3a40dfe, moved to commit
  45cef36 before its ECO stage started (45cef36 changes only the ECO script against 3a40dfe). Its
  synthesis netlist is byte for byte release 1.1's, and its floorplan, power grid and global placement
  databases are byte for byte those of run ``pass_1g2_1_1``. The detailed placement flipped three cells'
  orientations against that run, so the later databases differ slightly, with the same slacks.

In both passes the make's own sign-off run was stopped once the project's own checks had passed, and
``signoff run --record`` ran on the same final database in its place (eight jobs). Every stage stamp
of both build folders matches the sources of commit 3bf4a91 and later: a clean clone of those
commits rebuilds nothing.

Verdicts
--------

``signoff run --record`` on each final database renewed its grade's rows of ``runs/signoff.csv``.
The 1.125 GHz grade (run ``pass_base_1_2``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  slack        36 of 36 items passed, 631 s
   PASS  lvs          7 of 7 items passed, 650 s
   PASS  power        4 of 4 items passed, 1590 s
   PASS  routing      6 of 6 items passed, 2161 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  ir           2 of 2 items passed, 2338 s
   PASS  gatesim      24 of 24 items passed, 2440 s
   PASS  mutants      2 of 2 items passed, 2499 s
   SIGNOFF PASS field_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.2 GHz grade (run ``pass_1g2_1_2``), whose figures equal the rows of run ``pass_1g2_1_1`` in the
record, so that its rows did not change:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 849 s
   PASS  slack        36 of 36 items passed, 964 s
   PASS  rtl          6 of 6 items passed, 2025 s
   PASS  power        4 of 4 items passed, 2440 s
   PASS  drc          3 of 3 items passed, 2564 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  gatesim      24 of 24 items passed, 2712 s
   PASS  ir           2 of 2 items passed, 2736 s
   SIGNOFF PASS field_mapper_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``design``, ``equiv``, ``rtl`` and ``coverage`` checks read the 1.2 GHz design description,
``design_1g2.json``, with its own grade package.

``signoff run --release`` from a clean clone of commit 3bf4a91, whose build folder held the final
databases, compared each run with the record and applied the release bars:

The 1.125 GHz grade (``--release``, seven jobs):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 860 s
   PASS  power        4 of 4 items passed, 1925 s
   PASS  ir           2 of 2 items passed, 2409 s
   PASS  drc          3 of 3 items passed, 2435 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  gatesim      24 of 24 items passed, 2642 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2 GHz grade (``--release``, seven jobs, beside the end of the first run and CI):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 952 s
   PASS  power        4 of 4 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 2358 s
   PASS  mutants      2 of 2 items passed, 2529 s
   PASS  gatesim      24 of 24 items passed, 2535 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS field_mapper_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commits after 3bf4a91 change the README, the run records, the run table and the integration
notes only.

The project's own checks passed in both passes: ``ROUTED CHECKS PASS`` (the 1.125 GHz grade's
starting utilization passes; the 1.2 GHz grade's is reported open from the pending list), ``SCAN
SHIFT PASS`` (9 of 9 chains) and ``XSTATE PASS``.

Before and after
----------------

Setup, hold, drop, power, cell area and cell counts are sign-off's (``--record`` runs). Insertion,
skew, the stall, tap and CORDIC slacks and the SLVT share are ``make routed-checks``. The starting
utilization is the floorplan check's. Figures through the SRAMs rest on their typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, release 1.1
     - 1.125 GHz, release 1.2
     - 1.2 GHz, release 1.1
     - 1.2 GHz, release 1.2
   * - Starting utilization (cells at the floorplan)
     - 60.66% (12,900.9 um2)
     - 53.46% (11,243.8 um2)
     - 60.66% (12,900.9 um2)
     - 60.66% (12,900.9 um2), pending
   * - Routed cell area, utilization with the macros
     - 13,933.8 um2, 65.5%
     - 12,429.7 um2, 59.0%
     - 13,964.6 um2, 65.6%
     - 13,964.6 um2, 65.6%
   * - Cells at synthesis, placed
     - 97,142; 107,489
     - 83,201; 95,174
     - 97,142; 107,701
     - 97,142; 107,701
   * - Setup at SS, TT, FF in ``func``
     - +8.2, +152.8, +225.7 ps
     - +10.2, +148.1, +222.0 ps (placed +13.1, global route -22.6, routed -17.9)
     - +4.5, +134.6, +202.8 ps
     - +4.5, +134.6, +202.8 ps (routed +4.5, no ECO edit)
   * - Hold at SS, TT, FF in ``func``
     - +30.0, +17.0, +8.6 ps
     - +28.8, +15.9, +7.5 ps
     - +30.3, +18.0, +9.1 ps
     - +30.3, +18.0, +9.1 ps
   * - Setup and hold at SS, TT, FF in ``shift``
     - +591.4 ps; +30.0, +16.0, +6.1 ps
     - +492.1 ps; +28.8, +15.9, +7.9 ps
     - +552.4 ps; +30.3, +18.0, +7.4 ps
     - +552.4 ps; +30.3, +18.0, +7.4 ps
   * - From ``dac_stall``, from the tap registers, into the CORDIC
     - +15.2, +207.7, +15.4 ps
     - +13.3, +52.3, +11.3 ps
     - +11.9, +148.4, +11.4 ps
     - +11.9, +148.4, +11.4 ps
   * - Clock insertion at SS, TT, FF
     - 281.4, 226.1, 196.9 ps
     - 281.2, 222.6, 192.6 ps
     - 282.4, 226.8, 198.2 ps
     - 282.4, 226.8, 198.2 ps
   * - Clock skew at SS, TT, FF (with the clock gates' pins)
     - 42.9, 31.7, 25.2 ps (73.7, 54.9, 45.1)
     - 47.6, 32.8, 26.8 ps (77.6, 57.1, 46.6)
     - 44.2, 32.6, 26.6 ps (75.5, 55.9, 46.7)
     - 44.2, 32.6, 26.6 ps (75.5, 55.9, 46.7)
   * - SLVT share
     - 19.3% (20,753 of 107,489)
     - 18.8% (17,870 of 95,174)
     - 19.9% (21,393 of 107,701)
     - 19.9% (21,393 of 107,701)
   * - Power at TT on the workload, of it in the SRAMs
     - 47.3 mW, 37.9 mW
     - 47.6 mW, 37.9 mW (leakage 1.56 mW)
     - 49.6 mW at 833 ps, 39.7 mW
     - 49.6 mW at 833 ps, 39.7 mW
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.51%
     - 1.63%, 1.51%
     - 1.71%, 1.58%
     - 1.71%, 1.58%
   * - Wire length, DRC, router, LVS
     - 514,443 um; 0 judged; 0; pass
     - 443,420 um; 0 judged (32,839 stock markers); 0; pass, 0 of 101,418 nets open
     - 514,794 um; 0 judged; 0; pass
     - 514,794 um; 0 judged (33,301 stock markers); 0; pass, 0 of 107,993 nets open
   * - Coverage, mutants (default draw; seed 2)
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20; 27 of 30, 20 of 20
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20; 27 of 30, 20 of 20
     - same RTL as the 1.125 GHz grade
     - 100% of 425 lines and 201 branches; 30 of 30, 20 of 20; 27 of 30, 20 of 20

The 1.125 GHz grade's setup margin at SS is +10.2 ps, against +3.9 ps in release 1.0 and +8.2 ps in
release 1.1; its worst path is still the symbol history's broadcast into the FIR group trees. It has
1,504 um2 less cell area routed than in release 1.1 and 258 um2 more than release 1.0 (12,172 um2),
close to the CORDIC fold's 282.5 um2 at synthesis. Its power at TT is 0.3 mW above release 1.1's;
where that comes from was not analysed.

What each attempt gained
------------------------

At placement (area recovery run record): the 1.125 GHz grade's ``FAx1`` build took the starting
utilization from 60.66% to 53.46% and placed at +13.1 ps, TNS 0. The five 1.2 GHz attempts at
833 ps reached 54.23%, 53.83%, 53.52%, 53.53% and 53.66%; none met timing (best -12.6 ps, 16
endpoints, attempt 3), and two diverged in global placement.

Seed 2 draw
-----------

``signoff run --only mutants --seed 2`` on each grade's RTL (commit 3a40dfe): 27 of 30 caught, 2
proved equivalent, 20 of 20 control mutants caught, in both grades. The three survivors are those of
release 1.1's seed 2 draw: two in the arm products' low columns (``rtl/carry_save_tree.sv``, a
half-adder bit's input inverted or held), which ``make unit-product-bad`` shows the gain product
unit bench catching (run again on this commit: 1,286 and 811 of 1,286 vectors wrong), and the
history clock gate's reset term, which ``make formal`` covers.

Views and read-back
-------------------

``make views`` ran in each pass and ``make read-back`` on each final database. The 1.125 GHz grade:

.. code-block:: text

   READ BACK MACRO PASS
   read_back_sta: func at SS, worst setup slack 10.2 ps, worst hold slack 28.8 ps
   read_back_sta: shift at SS, worst setup slack 492.1 ps, worst hold slack 49.8 ps
   read_back_ports: -from dac_stall, top 15.4 ps, flat 13.3 ps, difference +2.0 ps
   read_back_ports: -to sym_ready, top 244.6 ps, flat 243.2 ps, difference +1.4 ps
   read_back_ports: -to dac_data[82], top 367.8 ps, flat 366.4 ps, difference +1.3 ps
   READ BACK PINS PASS
   READ BACK PASS

The 1.2 GHz grade:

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

``make read-back`` after ``make signoff`` wrote the views again, since the hand-off pin order kept
its source's date; the view rule now dates it (commit 38eb398). The second writing was stopped
before it wrote a file.

What was not run
----------------

- The make's own sign-off runs (stopped for the ``--record`` runs on the same databases).
- The ECO's reroute of nets that the router reports broken (``DRT-0206``, ``DRT-1231``): no pass
  needed it.
- Hold at the ports in the read-back, and the TT and FF views against flat timing.
- A full pass of any 1.2 GHz attempt: each was judged at placement only.
