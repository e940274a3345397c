# Field mapper

`field_mapper` is the transmit path of one wavelength in a direct-detection metro DWDM transmitter.
It takes four PAM4 symbols a cycle from the framer, predistorts them for chromatic dispersion with a
24-tap complex FIR, converts each sample to magnitude and phase with a vectoring CORDIC, and drives a
dual-drive Mach-Zehnder modulator with two 8-bit codes a sample: eight samples a cycle at
1.125 GHz, which is 9 GS/s, 4.5 GBd and 9 Gb/s. It is a flat ASAP7 macro with nine SRAMs (one
256x32 tap memory and eight 64x28 arccos tables), configured over a byte-wide ring on its own
100 MHz clock. A second speed grade runs the same block at 1.2 GHz.

| 1.125 GHz grade, routed | 1.2 GHz grade, routed |
|---|---|
| ![Routed layout, 1.125 GHz](doc/layout_routed.png) | ![Routed layout, 1.2 GHz](doc/layout_routed_1g2.png) |

## Release 1.2

Release 1.2 brings the 1.125 GHz grade back to the specification's 53% starting utilization, within a
point, in the frozen outline, with its timing kept. The 1.2 GHz grade keeps release 1.1's build and
stands on the pending list at 60.66% (`check_floorplan.utilization@1g2` in `signoff/pending`), after
five recorded attempts with the kit's full-adder cell. The area recovery run record says where the
1,936 um2 of release 1.1 went (the trees built from gates, +1,654.7 um2, and the CORDIC fold,
+282.5 um2), the slack of each tree and level, and every attempt. The release 1.2
run record gives the verdicts, the figures of both grades against release 1.1, and what
was not run.

- The full-adder build of each carry-save tree and level is chosen per grade from one RTL. Each
  grade's design description (`design.json`, `design_1g2.json`) names its package of build choices
  (`rtl/field_mapper_grade_base.sv`, `rtl/field_mapper_grade_1g2.sv`), and that package is the only
  source that differs. The specification gives the choice and its reason ("Full-adder build by
  grade").
- 1.125 GHz: the kit's `FAx1` cell in every tree, as in release 1.0, with the CORDIC fold kept. It
  starts at 53.46% (11,243.8 um2 of cells) and signs off at +10.2 ps of setup at SS (release 1.0
  +3.9 ps, release 1.1 +8.2 ps), with 12,429.7 um2 of cells routed against 13,933.8 um2 in
  release 1.1.
- 1.2 GHz: none of five attempts met both 833 ps and 54% at placement. The nearest is attempt 3
  (SLVT `FAx1` cells, gates in the FIR group trees' last level): 53.52%, but WNS -12.6 ps with 16
  endpoints failing (run `place_1g2_a3`). What limits it: the cell is 0.204 um2 against about
  0.5 um2 as gates, so 54% leaves room for about 300 gate-built full adders of 5,952, and with the
  cell the products, arccos and FIR final trees are 5 to 30 ps short at 833 ps. The grade's
  synthesis netlist is byte for byte release 1.1's, and its new pass signs off as release 1.1's did.
- The routed ECO now repairs setup with a 10 ps margin and without pin swaps, whose gain it cannot
  estimate on extracted wires (timing ECO record).

Each grade's database comes from `make signoff` in a clean clone at its pinned thread count, the
stages after routing from commit 45cef36: run `pass_base_1_2` (eight threads) and run
`pass_1g2_1_2` (six). `signoff run --record` on each final database renewed the record and gave

    SIGNOFF PASS field_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS field_mapper_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

`signoff run --release` on both final databases, from a clean clone of commit 3bf4a91 (the later
commits change only documents and records), compared each run with the record and gave

    SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS field_mapper_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates.

## Targets and results

| Target | Specification | 1.125 GHz, run `pass_base_1_2`, commit 45cef36 | 1.2 GHz, run `pass_1g2_1_2`, commit 45cef36 |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps or 833 ps, slack >= 0 | setup +10.2 ps in `func` (release 1.1 +8.2, 1.0 +3.9), TT +148.1, FF +222.0 | setup +4.5 ps in `func` (release 1.1 +4.5), TT +134.6, FF +202.8 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | `func` +28.8, +15.9, +7.5 ps; `shift` +28.8, +15.9, +7.9 ps (shift setup +492.1 ps) | `func` +30.3, +18.0, +9.1 ps; `shift` +30.3, +18.0, +7.4 ps (shift setup +552.4 ps) |
| Worst setup slack from `dac_stall`, routed, SS | >= 0 | +13.3 ps (into an arccos SRAM address, estimate) | +11.9 ps (into an arccos SRAM address, estimate) |
| Worst setup slack from the tap registers, routed, SS | >= 0 | +52.3 ps | +148.4 ps |
| Clock insertion delay, every corner | at most 350 ps | 281.2, 222.6 and 192.6 ps at SS, TT and FF | 282.4, 226.8 and 198.2 ps |
| Clock skew at the register and SRAM clock pins, every corner | at most 80 ps | 47.6, 32.8 and 26.8 ps (77.6, 57.1 and 46.6 ps with the clock gates' own pins) | 44.2, 32.6 and 26.6 ps (75.5, 55.9 and 46.7 ps with the clock gates' own pins) |
| SLVT share | at most 32% of cells | 18.8% (17,870 of 95,174 cells) | 19.9% (21,393 of 107,701 cells) |
| Outline | 3:2, long side north, 53% starting utilization, fixed at freeze | 191.16 x 127.44 um die; 53.46% at the floorplan, 59.0% routed | the same die; 60.66% at the floorplan (pending), 65.6% routed |
| Pin sides and order | DAC bus and stall north, symbols south, ring and scan west, clock southwest | as specified, in the order of `flow/field_mapper/pin_order.cfg` | the same |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no router violation | the same |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV) on VDD, 1.51% (10.6 mV) on VSS (estimate) | 1.71% (11.9 mV) on VDD, 1.58% (11.1 mV) on VSS (estimate) |
| DRC | no class of error beyond a stock block's | no marker outside the rules that stock blocks break too (32,839 stock markers, 52 of the 260 windows) | the same, 33,301 stock markers |
| LVS | every pin on its net | pass, 0 of 101,418 nets open | pass |
| Scan | 8 chains on `clk`, 1 on `ring_clk` | 7 x 934, 929 and 88 flops, every chain shifts | the same chains, every chain shifts |
| Samples a cycle, no stall | 8 | 8.000 (bench workload run) | 8.000 |
| Random-stall run against the model | no sample lost or repeated | passed on the RTL and on both netlists | passed on the RTL and on both netlists |
| Size | about 50,000 cells, ceiling 100,000 (162,000 at 1.2 GHz), 1.5 times at synthesis | 83,201 cells at synthesis | 97,142 cells at synthesis |
| Power at TT on the workload | | 47.6 mW, of which 37.9 mW in the nine SRAMs (estimate) | 49.6 mW at 833 ps, of which 39.7 mW in the nine SRAMs (estimate) |
| Coverage | 90% of lines and branches | 100% of 425 lines and 100% of 201 branches | 100% of 425 lines and 100% of 201 branches |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20; seed 2: 27 of 30 and 20 of 20 | 30 of 30 and 20 of 20; seed 2: 27 of 30 and 20 of 20 |

### Release 1.2 against release 1.1

| Figure | 1.125 GHz, 1.1 | 1.125 GHz, 1.2 | 1.2 GHz, 1.1 | 1.2 GHz, 1.2 |
|---|---|---|---|---|
| Starting utilization | 60.66% | 53.46% | 60.66% | 60.66% (pending) |
| Routed utilization, with the macros | 65.5% | 59.0% | 65.6% | 65.6% |
| Routed cell area | 13,933.8 um2 | 12,429.7 um2 | 13,964.6 um2 | 13,964.6 um2 |
| Setup at SS | +8.2 ps | +10.2 ps | +4.5 ps | +4.5 ps |
| Power at TT | 47.3 mW | 47.6 mW | 49.6 mW | 49.6 mW |
| SLVT share | 19.3% | 18.8% | 19.9% | 19.9% |

## Release 1.1

Release 1.1 adds a 1.2 GHz speed grade, `field_mapper_1g2`: the same RTL top, ports, pin order,
outline and 13-cycle latency, signed off at 833 ps at the same corners, derates and uncertainties.
`make signoff` builds the 1.125 GHz grade as before, and `make signoff GRADE=1g2` builds the faster
grade in `build/field_mapper_1g2/`. Both grades come from one RTL, and the constraints of both read
the period and the port budgets from the grade's limits file in `signoff/`.

The faster grade needed about 56 ps from the released block's worst paths (grade record). Two RTL
changes provide it, each named by the path class that it serves:

- The carry-save trees of the FIR, the arccos interpolation and the arm products are built from
  gates in place of the kit's `FAx1` cell, which took 65 to 126 ps a level at SS. This serves the
  symbol history's broadcast into the FIR, the FIR's final tree and rounding, the tap pair sums, the
  arccos interpolation and the arm products.
- The CORDIC's quadrant fold and first rotation form X and Y as single sums of the ones' complements,
  which removes one carry chain from the FIR output into the CORDIC's first stage.

Both grades are signed off. Each grade's database comes from `make signoff` from a clean clone of
commit 6888aee: the 1.125 GHz grade at eight threads (run `pass_base_1_1`), the 1.2 GHz grade at six
(run `pass_1g2_1_1`). No input of a flow stage up to the final database has changed since that
commit. `signoff run --release` on each final database, from a clean clone of commit 7946a1b,
compared the run with `runs/signoff.csv` and gave

    SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS field_mapper_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures that pass through the SRAMs rest on their typical-only timing views and are estimates. The
release record gives every figure and what was not run.

### Release 1.1 figures

| Target | Specification | 1.125 GHz, run `pass_base_1_1`, commit 6888aee | 1.2 GHz, run `pass_1g2_1_1`, commit 6888aee |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps or 833 ps, slack >= 0 | setup +8.2 ps in `func` (release 1.0 +3.9), TT +152.8, FF +225.7 | setup +4.5 ps in `func`, TT +134.6, FF +202.8 |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | `func` +30.0, +17.0, +8.6 ps; `shift` +30.0, +16.0, +6.1 ps (shift setup +591.4 ps) | `func` +30.3, +18.0, +9.1 ps; `shift` +30.3, +18.0, +7.4 ps (shift setup +552.4 ps) |
| Worst setup slack from `dac_stall`, routed, SS | >= 0 | +15.2 ps (into an arccos SRAM address, estimate) | +11.9 ps (into an arccos SRAM address, estimate) |
| Worst setup slack from the tap registers, routed, SS | >= 0 | +207.7 ps | +148.4 ps |
| Clock insertion delay, every corner | at most 350 ps | 281.4, 226.1 and 196.9 ps at SS, TT and FF | 282.4, 226.8 and 198.2 ps |
| Clock skew at the register and SRAM clock pins, every corner | at most 80 ps | 42.9, 31.7 and 25.2 ps (73.7, 54.9 and 45.1 ps with the clock gates' own pins) | 44.2, 32.6 and 26.6 ps (75.5, 55.9 and 46.7 ps with the clock gates' own pins) |
| SLVT share | at most 32% of cells | 19.3% (20,753 of 107,489 cells) | 19.9% (21,393 of 107,701 cells) |
| Outline | 3:2, long side north, 53% starting utilization, fixed at freeze | 191.16 x 127.44 um die; 60.66% at the floorplan (pending), 65.5% routed | the same die; 60.66% at the floorplan (pending), 65.6% routed |
| Pin sides and order | DAC bus and stall north, symbols south, ring and scan west, clock southwest | as specified, in the order of `flow/field_mapper/pin_order.cfg` | the same |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no router violation | the same |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV) on VDD, 1.51% (10.6 mV) on VSS (estimate) | 1.71% (11.9 mV) on VDD, 1.58% (11.1 mV) on VSS (estimate) |
| DRC | no class of error beyond a stock block's | no marker outside the 18 rules that stock blocks break too (52 of the 260 windows) | the same, 33,301 stock markers in those 18 rules |
| LVS | every pin on its net | pass, 0 of 107,781 nets open | pass |
| Scan | 8 chains on `clk`, 1 on `ring_clk` | 7 x 934, 929 and 88 flops, every chain shifts | the same chains, every chain shifts |
| Samples a cycle, no stall | 8 | 8.000 (bench workload run) | 8.000 |
| Random-stall run against the model | no sample lost or repeated | passed on the RTL and on both netlists | passed on the RTL and on both netlists |
| Size | about 50,000 cells, ceiling 100,000 (162,000 at 1.2 GHz), 1.5 times at synthesis | 97,142 cells at synthesis | 97,142 cells at synthesis |
| Power at TT on the workload | | 47.3 mW, of which 37.9 mW in the nine SRAMs (estimate) | 49.6 mW at 833 ps, of which 39.7 mW in the nine SRAMs (estimate) |
| Coverage | 90% of lines and branches | 100% of 425 lines and 100% of 201 branches | same RTL |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20; seed 2: 27 of 30 and 20 of 20 | same RTL |

## Closed and open

Closed in release 1.2:

- The 1.125 GHz grade starts at 53.46% in the frozen outline (release 1.1: 60.66%), with the kit's
  `FAx1` cell in every tree, and signs off at +10.2 ps of setup at SS and +7.5 ps of hold at FF.
  Its routed cell area fell from 13,933.8 to 12,429.7 um2 and its routed utilization from 65.5% to
  59.0%.
- One RTL gives both builds: the grade's package sets the gate-built levels of each tree kind and
  the cell's VT flavour, and the unit benches run both builds (`make unit`).
- The routed ECO repairs setup with a 10 ps margin and no pin swaps, and leaves buffering out of
  passes after the first; its second `func` pass is now exercised (-1.1 ps to +10.2 ps with 23 VT
  swaps, timing ECO record).
- `make read-back` after `make signoff` no longer writes the views again.
- CI on a clean clone at eight threads passed in 16 min 8 s, within its 20-minute aim (CI record;
  release 1.1's runs took 20 to 25 minutes).
- The seed 2 mutant draw on the new RTL: 27 of 30 and 20 of 20 in both grades, with the survivors
  of release 1.1's draw.

Closed in release 1.1:

- The 1.2 GHz grade exists: `GRADE=1g2` builds it from the same sources, its constraints and flow
  read the grade's locked limits, and `signoff/field_mapper_1g2.toml` includes them.
- The Liberty views carry the block's on-chip variation, leave out the output load and the input
  driver, and count the insertion once with a propagated clock. `make read-back` holds the slow
  view's `dac_stall`, `sym_ready` and worst DAC bit slacks to flat timing within 5 ps (views
  record). The integration notes say how the level above balances the gearbox flops.
- `tests/formal/history_readers.sh` in `make formal` follows the symbol history's fan-out through
  the flattened RTL to the first registers. They are the 48 P1 register vectors of the eight FIR
  lanes, on their lanes' P1 clocks, and the history itself. `make formal-bad` shows it failing
  when the P0 valid register also reads the history.
- A unit bench of the configuration registers (`make unit-control-config`, 514 checks), and its
  `-bad` target failing on each of seven planted faults.
- A unit bench of the gain products (`make unit-product`), which catches the seed 2 draw's two
  survivors in the arm products' low columns (`make unit-product-bad`).

Open:

- The 1.2 GHz grade starts at 60.66% against the specification's 53% within a point
  (`check_floorplan.utilization@1g2` in `signoff/pending`), after five attempts (area recovery run
  record). Best figure: attempt 3, 53.52% with WNS -12.6 ps at 833 ps. Not tried: the static gains
  and biases into the arm products as a copy per lane or as a multicycle class with a proof, 4:2
  compressors or a recoded product, and area mapping without the region-guided global placement
  diverging.
- The 1.2 GHz grade's setup margin at SS is +4.5 ps, on the gain register `gain_b` into an arm
  product's carry-save sum, and its `dac_stall` margin is +11.9 ps into an arccos SRAM address whose
  view is typical only.
- The top-level bench misses two mutants of the seed 2 draw in the arm products' low columns, which
  move a code only at a rounding boundary. The gain product unit bench catches them, but
  sign-off's mutation run does not read it. The third survivor, the history clock gate's reset
  term, is covered by `make formal`.
- That the P1 clock gates open only with the history's valid bit was read from the RTL and not
  proved. Which registers read the history is checked (`make formal`).
- The ECO's reroute of nets that the router reports broken has not been exercised.
- Sign-off adds the specification's macro power to each SRAM view's own, so each arccos SRAM counts
  about 4.2 mW where the specification takes 1.0 mW. The drop limit is met with that load.
- The SRAMs have typical timing views only, so every figure through them is an estimate.

## Using the repository

You need Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU
make and the `signoff` command, which is required for sign-off. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

The test command is

    make test

which runs the reference model's self-test, regenerates and compares the test cases, runs the
proofs (`make formal`: the arm products' constant carry bits, and that no beat enters the symbol
history between a reset and the load's clear, and that only the FIR lanes' P1 registers and the
history itself read the history), runs the unit benches and runs every top-level bench
run. `.ci/run` is what continuous integration runs.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/field_mapper/` |
| `make finish` | clock tree, global and detailed routing, the timing ECO, the final database and the GDS |
| `make views` | abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin order |
| `make routed-checks` | stall and tap slack, clock insertion and skew at every corner, Vt share, outline and pins |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make scan-xstate` | the four-state reset simulation of the final netlist |
| `make read-back` | the views read back as the level above would: macro placement, STA at SS, the slow view's port slacks against flat timing, pins against the GDS |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/field_mapper.toml` |
| `make signoff GRADE=1g2` | the same for the 1.2 GHz grade, in `build/field_mapper_1g2/`, then `signoff run signoff/field_mapper_1g2.toml` |

Each check of the project's own has a `-bad` target that shows it failing on a planted fault. Every
OpenROAD stage of the 1.125 GHz grade runs at eight threads and every stage of the 1.2 GHz grade at
six (`flow/field_mapper/config.mk`), so that runs repeat exactly and both grades' passes fit the
machine side by side. Any target takes `GRADE=1g2` to work on the faster grade's build folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the tap count in `field_mapper_pkg.sv` |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, generated cases, the proofs, the scan and four-state simulations |
| `constraints/` | SDC for the `func` and `shift` modes, reading each grade's period and budgets from its limits file |
| `flow/` | the Tcl flow library and the block's stage scripts, driven by make |
| `scripts/` | the project's own checks of the floorplan, paths, clock tree and scan targets |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface description, the integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |

