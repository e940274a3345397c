# Field mapper

`field_mapper` is the transmit path of one wavelength in a direct-detection metro DWDM transmitter.
It takes four PAM4 symbols a cycle from the framer, predistorts them for chromatic dispersion with a
24-tap complex FIR, converts each sample to magnitude and phase with a vectoring CORDIC, and drives a
dual-drive Mach-Zehnder modulator with two 8-bit codes a sample: eight samples a cycle at
1.125 GHz, which is 9 GS/s, 4.5 GBd and 9 Gb/s. It is a flat ASAP7 macro with nine SRAMs (one
256x32 tap memory and eight 64x28 arccos tables), configured over a byte-wide ring on its own
100 MHz clock.

![Routed layout](doc/layout_routed.png)

## Release 1.0

This is release 1.0 of the block. Every figure below comes from one run, `make signoff` from a
clean clone of commit 075700c at eight threads (run `signoff_closure` in `runs/runs.csv`, closure
record and release record). `signoff run --record` on its final database renewed
`runs/signoff.csv`, the make's own sign-off run then gave `SIGNOFF PASS field_mapper: 28 passed`
with the record compared, its own checks passed, and `signoff run --release` on the same database
gave `SIGNOFF PASS field_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Figures that pass through the SRAMs rest on their
typical-only timing views and are estimates.

The outline was fixed at RTL freeze: the die is 191.16 um wide and 127.44 um high (24,361.4 um2),
and the core 186.84 by 123.12 um (23,003.7 um2). The RTL changed after freeze only with a reason
from a report or a review (closure record).

## Targets and results

| Target | Specification | Result |
|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps, slack >= 0 | setup +3.9 ps in `func` (TT +152.5, FF +219.3), on the symbol history's broadcast to the FIR |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | `func` +27.4, +15.7 and +9.9 ps; `shift` +27.4, +15.7 and +10.3 ps (shift setup +623.7 ps) |
| Worst setup slack from `dac_stall`, routed, SS | >= 0 | +19.9 ps (into an arccos SRAM address, estimate) |
| Worst setup slack from the tap registers, routed, SS | >= 0 | +41.2 ps |
| Worst setup slack into any SRAM pin, routed, SS | reported | +19.9 ps (estimate) |
| Clock insertion delay, every corner | at most 350 ps | 277.7, 220.9 and 190.9 ps at SS, TT and FF |
| Clock skew at the register and SRAM clock pins, every corner | at most 80 ps | 43.6, 30.4 and 23.7 ps at SS, TT and FF (71.2, 52.5 and 42.0 ps with the clock gates' own pins) |
| SLVT share | at most 32% of cells | 19.3% (17,887 of 92,603 cells) |
| Outline | 3:2, long side north, 53% starting utilization, fixed at freeze | 191.16 x 127.44 um die, 52.25% at the floorplan, 57.8% routed |
| Pin sides and order | DAC bus and stall north, symbols south, ring and scan west, clock southwest | as specified, in the order of `flow/field_mapper/pin_order.cfg` |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, the grid's mesh on M8 and M9, no router violation |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV) on VDD, 1.51% (10.6 mV) on VSS (estimate) |
| DRC | no class of error beyond a stock block's | no marker outside the 19 rules that stock blocks break too (52 of the 260 windows) |
| LVS | every pin on its net | pass, 0 of 98,847 nets open |
| Scan | 8 chains on `clk`, 1 on `ring_clk` | 7 x 934, 929 and 88 flops, every chain shifts |
| Samples a cycle, no stall | 8 | 8.000 (bench workload run) |
| Random-stall run against the model | no sample lost or repeated | 3,000 beats (24,000 samples) over 70,860 cycles, on the RTL and on both netlists |
| Size | about 50,000 cells | 80,463 cells at T = 24 at synthesis, the planned size (first synthesis record) |
| Power at TT on the workload | | 47.5 mW, of which 37.9 mW in the nine SRAMs (estimate) |
| Coverage | 90% of lines and branches | 100% of 425 lines and 100% of 201 branches |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 |

## Closed and open

Closed in this release:

- The worst setup path no longer runs from every lane's valid bits through the standby gate to an
  arccos SRAM's address pin. The standby checks read a registered pipeline emptiness, and each SRAM's
  address follows the datapath's own read. The worst slack into any SRAM pin is +19.9 ps at SS.
- Bits 0 to 5 of each arm product's carry row, always zero (`make formal`), are no longer
  registered: 128 flip-flops fewer (review finding P4). The ECO's `func` round now runs until its
  slacks are met, and a round reroutes any net that detailed routing reports broken.
- The die is the frozen outline, and the floorplan reports the starting utilization, 52.25%.
- CI passed on a clean clone in 16 min 14 s, under its 20-minute aim (CI record).

Open:

- Setup at SS in `func` is met by +3.9 ps, short of the +15 ps that the closure aimed at. The
  SRAM paths that limited it are gone (+19.9 ps into any SRAM pin). The worst paths are now the
  symbol history's broadcast from the input unit to the eight FIR lanes' first compressors, which
  one attempt has not yet addressed. The specification's limit, slack >= 0, is met.
- The symbol history proof (`make formal`) covers the sequential part of the history clock gate's
  reset term. That only the FIR lanes' P1 registers, gated by the input's valid bit, read the history
  was read from the RTL and is not proved.
- No bench run reads `STATUS` in the load's clear cycle (review of the closure changes, C1), and
  none places a guarded write in the first cycle after the pipeline drains.
- The ECO's second `func` pass and its reroute of broken nets were not exercised by the closure
  pass, which met every slack in one pass with no routing stop.
- Sign-off adds the specification's macro power (1.0 mW for each `fakeram7_64x28`, 1.5 mW for the
  `fakeram7_256x32`) to the 3.16 mW of each SRAM's own view, so each arccos SRAM counts about
  4.2 mW in the drop and power figures, where the specification takes 1.0 mW. The drop limit is
  met with that load.
- The SRAMs have typical timing views only, so every figure through them is an estimate.

## Using the repository

You need Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU
make and the `signoff` command, which is required for sign-off. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

The test command is

    make test

which runs the reference model's self-test, regenerates and compares the test cases, runs the
proofs (`make formal`: the arm products' constant carry bits, and that no beat enters the symbol
history between a reset and the load's clear), runs the unit benches and runs every top-level bench
run. `.ci/run` is what continuous integration runs.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/field_mapper/` |
| `make finish` | clock tree, global and detailed routing, the timing ECO, the final database and the GDS |
| `make views` | abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin order |
| `make routed-checks` | stall and tap slack, clock insertion and skew at every corner, Vt share, outline and pins |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make scan-xstate` | the four-state reset simulation of the final netlist |
| `make read-back` | the views read back as the level above would: macro placement, STA at SS, pins against the GDS |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/field_mapper.toml` |

Each check of the project's own has a `-bad` target that shows it failing on a planted fault. Every
OpenROAD stage runs at eight threads (`flow/field_mapper/config.mk`), so runs repeat exactly: the
closure pass placed the design exactly as the placement runs before it had.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the tap count in `field_mapper_pkg.sv` |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, generated cases, the proofs, the scan and four-state simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow library and the block's stage scripts, driven by make |
| `scripts/` | the project's own checks of the floorplan, paths, clock tree and scan targets |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface description, the integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |

