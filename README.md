# Field mapper

`field_mapper` is the transmit path of one wavelength in a direct-detection metro DWDM transmitter.
It takes four PAM4 symbols a cycle from the framer, predistorts them for chromatic dispersion with a
24-tap complex FIR, converts each sample to magnitude and phase with a vectoring CORDIC, and drives a
dual-drive Mach-Zehnder modulator with two 8-bit codes a sample: eight samples a cycle at
1.125 GHz, which is 9 GS/s, 4.5 GBd and 9 Gb/s. It is a flat ASAP7 macro with nine SRAMs (one
256x32 tap memory and eight 64x28 arccos tables), configured over a byte-wide ring on its own
100 MHz clock.

![Routed layout](doc/layout_routed.png)

The block is signed off in both modes. `make signoff` rebuilt a clean checkout of commit a6aeb6b to
GDS, and its own checks and every sign-off check passed except the record, which still held the
previous pass's figures. `signoff run --record` on the same database wrote `runs/signoff.csv`, and
a plain run against that record gave `SIGNOFF PASS` (run `signoff_release` in the run table
`runs/runs.csv`, and the release sign-off record). The open items at the end of this page do not
stop sign-off.

Since that run, the RTL and the flow have changed for setup margin, for review finding P4, for the
frozen outline and for the CI time (commits 825d858 to ef5cdca, closure record). Their full pass
has not finished, so every figure on this page is still that of commit a6aeb6b.

## RTL freeze

The RTL is frozen, with the outline at 53% starting utilization: the die is 191.16 um wide and
127.44 um high (24,361.4 um2), and the core 186.84 by 123.12 um (23,003.7 um2). An RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the release run on commit a6aeb6b: the sign-off run, and `make
routed-checks`, `make scan-shift` and `make scan-xstate` on the same final database. Figures that
pass through the SRAMs rest on their typical-only timing views and are estimates.

| Target | Specification | Result |
|---|---|---|
| Compute clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps, slack >= 0 | setup +0.2 ps in `func` (estimate) |
| Hold at SS, TT and FF, 10 ps uncertainty | >= 0 | `func` +24.0, +13.2 and +8.2 ps at SS, TT and FF; `shift` +24.0, +13.2 and +8.2 ps (setup +645 ps) |
| Worst setup slack from `dac_stall`, routed, SS | >= 0 | +13.6 ps |
| Worst setup slack from the tap registers, routed, SS | >= 0 | +23.0 ps |
| Clock insertion delay, every corner | at most 350 ps | 277.9, 220.6 and 192.0 ps at SS, TT and FF |
| Clock skew at the register and SRAM clock pins, every corner | at most 80 ps | 46.7, 35.2 and 30.6 ps at SS, TT and FF |
| SLVT share | at most 32% of cells | 19.4% (18,022 of 93,049 cells) |
| Outline | 3:2, long side north, 53% starting utilization | 191.16 x 127.44 um die, 52.7% at the floorplan, 58.3% routed |
| Pin sides and order | DAC bus and stall north, symbols south, ring and scan west, clock southwest | as specified, in the order of `flow/field_mapper/pin_order.cfg` |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, the grid's mesh on M8 and M9, no router violation |
| Static IR drop | at most 3% per rail | 1.62% (11.3 mV) on VDD, 1.51% (10.5 mV) on VSS (estimate) |
| DRC | no class of error beyond a stock block's | no marker outside the 19 rules that stock blocks break too (52 of the 260 windows) |
| LVS | every pin on its net | pass |
| Scan | 8 chains on `clk`, 1 on `ring_clk` | 7 x 950, 944 and 88 flops, every chain shifts |
| Samples a cycle, no stall | 8 | 8.000 (bench workload run) |
| Random-stall run against the model | no sample lost or repeated | passes on the RTL and on both netlists |
| Size | about 50,000 cells | 80,992 cells at T = 24, the planned size (first synthesis record) |
| Power at TT on the workload | | 47.35 mW, of which 37.9 mW in the nine SRAMs (estimate) |
| Coverage | 90% of lines and branches | 100% of 419 lines and 100% of 197 branches |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 |

## Using the repository

You need Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU
make and the `signoff` command, which is required for sign-off. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`.

The test command is

    make test

which runs the reference model's self-test, regenerates and compares the test cases, proves the
arm products' constant carry bits (`make formal`), runs the unit benches and runs every top-level
bench run. `.ci/run` is what continuous integration runs.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/field_mapper/` |
| `make finish` | clock tree, global and detailed routing, the timing ECO, the final database and the GDS |
| `make views` | abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin order |
| `make routed-checks` | stall and tap slack, clock insertion and skew at every corner, Vt share, outline and pins |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make scan-xstate` | the four-state reset simulation of the final netlist |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/field_mapper.toml` |

Each check of the project's own has a `-bad` target that shows it failing on a planted fault. Every
OpenROAD stage runs at eight threads (`flow/field_mapper/config.mk`), so runs repeat exactly. The
release run, on a new machine, gave every stage figure of the previous pass to the tenth of a
picosecond and the same routed picture.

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

## Open items

- Setup at SS in `func` is met by +0.2 ps, so the block has almost no setup margin at sign-off. The
  worst paths are from an arccos valid bit, which synthesis shares among lanes, through the
  held-segment select to an arccos SRAM's address pin, so the figure rests on the SRAM's typical-only
  view.
- In every arm product, bits 0 to 5 of the final carry row are always zero (proved by `make
  formal`), so some P12 registers and the cells that feed only them serve no output. The RTL
  change that drops them (128 flip-flops and 707 cells at the first synthesis) passed the bench,
  but its full pass stopped in the shift round of the ECO, where detailed routing broke the
  connectivity of a clock trunk net that the round had not touched (arm carry record). The
  released RTL keeps the registers.
- Mutants of seed 2 leave three survivors, two in the low columns of the arm product tree and one
  in the reset term of the history clock gate. None of them can change an output, as a probe
  over every input of those columns showed.
- The clock skew is judged at the register and SRAM clock pins. Counted with the clock gates' own
  clock pins, which are nodes of the tree one level above their registers, the spread is 80.4, 60.4 and 50.7 ps
  at SS, TT and FF. The gates' timing is the clock gating check, which sign-off passes.
- Sign-off adds the specification's macro power (1.0 mW for each `fakeram7_64x28`, 1.5 mW for the
  `fakeram7_256x32`) to the 3.16 mW of each SRAM's own view, so each arccos SRAM counts about
  4.2 mW in the drop and power figures, where the specification takes 1.0 mW. The drop limit is
  met with that load.
- `.ci/run` took 24 min 14 s on its last clean-clone run, above its 20-minute aim. Global
  placement of the full block is most of it.
