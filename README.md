# Yardang-LSC

Yardang-LSC is the lens-shading table interpolator of an 8K broadcast camera processor. It multiplies every
raw Bayer pixel by a gain that depends on the pixel's place on the sensor and on the lens's zoom, focus and
iris. A blend engine mixes the eight calibration grids around the lens position into a working grid, a
row-setup unit runs a vertical Catmull-Rom cubic for each line, and two pixel lanes run the horizontal
cubic, multiply, round and clip at two pixels a clock. The block is one flat level, `yardang_lsc`, in
ASAP7 at 1.06 GHz with fourteen `fakeram_256x64` macros.

![Final block](doc/figures/final.png)

*The final database of run F3 of runs/runs.csv (the fifth clean build's detailed route, without the timing
ECO), fill and decap left out: twelve corner banks in facing pairs on the west, the two working banks on the
east, the blend spine between the corner-bank rows and the pixel lanes along the south. Flops are blue,
buffers orange, clock gates red, other logic green. `make figure-final` draws it from the final DEF.*

**Status: not signed off.** The latest whole sign-off run is SO5, recorded on the final database of run F3,
which `make signoff` builds from a clean checkout (the fifth clean build, record "Closure" in `runs/`,
section *Fifth pass*). It ends SIGNOFF OPEN: 26 checks pass, and slack and electrical stay open. The open items are setup at SS by 21.9 ps (14 endpoints), hold at FF by 4.1 ps
at one scan input of the row-setup unit in both modes, and 17 pins over the 320 ps slew limit at SS, each a
row of `signoff/pending`. Port-register budgets, clock-pin slew (38.0 ps) and IR drop (VSS 1.83%, VDD 1.34%)
now pass. The project's clock check still fails on the specification's skew budget of 60 ps (lane 96.1 ps
at SS, row setup 93.2 ps, blend 79.3 ps and two more groups) and on 30 clock-tree pins over 60 ps at TT.

The fifth clean build's detailed route ended clean in 57 minutes, where the two before it had stalled for
hours in the row-setup channel: the trees below the register-level gates now use the default routing rule
instead of double spacing. Its timing ECO repaired setup and hold on the route's own wires, but its
rerouted block read -44.0 ps at SS (run E5), so the final database comes from the detailed route. Release
1.0 is not cut. The RTL is frozen at commit b7f9e29 (see *Yardang-LSC specification*, RTL freeze).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS with OCV, setup | 0.943 ns, slack >= 0 | -21.9 ps at SS, 14 of 19,029 endpoints (sign-off); +9.3 ps at global route | SO5 on F3, 15a7168; G7 |
| hold at SS, TT and FF | slack >= 0 | -4.1 ps at FF at one row-setup scan input, in func and shift; +13.7 ps at SS, +4.5 ps at TT | SO5 on F3, 15a7168 |
| port registers against the mean clock arrival | within 47 ps | pass (sign-off); 38.9 ps at SS in the project's clock check | SO5 on F3, 15a7168 |
| clock-pin slew at TT | <= 60 ps | 38.0 ps at register and macro clock pins; 76.5 ps at 30 clock-tree buffer inputs (project's clock check) | SO5 on F3, 15a7168 |
| slew and capacitance | Liberty and SDC | 17 pins over 320 ps at SS, worst 341.1 ps at `output388/A`; capacitance passes | SO5 on F3, 15a7168 |
| pixels per cycle, sustained | >= 2.0 | 2.000 | bench `throughput`, 05793f5 |
| pixel latency, input port to output port | <= 10 cycles, no spread | 9 cycles in every run | bench, 05793f5 |
| full re-blend | <= 924 cycles | 889 cycles | bench `full_load`, 05793f5 |
| standard cells | about 50,000 (size check <= 100,050) | 71,056 at synthesis, 77,739 logic cells in the final database | SO5 on F3, 15a7168 |
| starting utilization, aspect | 56%, about 3:2 | 55.6% (flow estimate 56.0%), core 230.256 x 153.360 um (1.50); 58.5% final | F3 (d3a37a8), `make util-check` |
| SLVT share of cells | <= 32% | 16.0% of logic cells | F3 (d3a37a8), `make vt-check` |
| scan chains | 40, <= 250 flops, shift passes | 40, longest 226; every chain shifts on the final netlist | F3 (d3a37a8), `make scan-check` |
| partial-load and idle power against full load | <= 55%, <= 15% | 29.8%, 12.5% (final netlist, extracted wires, TT) | F3 (d3a37a8), `make power-ratio` |
| power at full load | reported | 95.553 mW with the macros' Liberty (sign-off); 22.35 mW with each macro at 3 mW while enabled (hand-off report) | SO5 on F3, 15a7168; `make handoff-power` on F3, d3a37a8 |
| static IR drop at full load | <= 2.4% | VSS 1.83%, VDD 1.34% | SO5 on F3, 15a7168 |
| DRC, LVS, antenna | clean | DRC and LVS pass (DRC on 77 of 384 windows; LVS traces metal and vias, ASAP7 has no deck); sign-off reports its antenna check as not applicable | SO5 on F3, 15a7168 |
| line and branch coverage | >= 90% | 99.7% lines, 99.6% branches | sign-off `coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; survivor 92 (prefetch gate held on) is caught by `make gate-check`, which sign-off does not count | SO5, in CI |
| memory BIST on the final netlist | passes | passes (sign-off `gatesim`); a stuck bit planted in macro 5 fails it on that macro alone (`make gate-check`) | SO5 on F3, 15a7168 |

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts
as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 (standard library only). The flow reads the ASAP7 platform of the installed OpenROAD flow scripts
from `$FLOW_HOME/platforms/asap7` at run time and copies none of its files.

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's self-checks, the flow through global placement and scan stitching with its constraint,
macro and supply checks, the sign-off command's early run on the placed database, and the floorplan and
scan check. `.ci/run` installs what is missing and calls it.

| target | what it does |
|---|---|
| `make ci` | the checks above, from a clean build folder in about 20 minutes |
| `make synth`, `floorplan`, `place` | the flow up to a stage; each stage is redone only when the content of its inputs changes |
| `make cts`, `global_route`, `route`, `eco`, `final`, `gds` | clock tree, routing, the timing ECO on the routed database, the final database and netlist, and GDS (the final database comes from the detailed route; `FINAL_SOURCE=5_2_eco` takes the ECO's) |
| `make handoff` | LEF, Liberty per corner, SPEF, SDC per mode and netlist for chip integration, with the LEF and timing-model checks, and power and IR drop per workload (see *Yardang-LSC integration guide*) |
| `make checks` | the project's own checks (four-state simulation, scan shift, Vt mix, utilization, chains, clock skew and slew against the specification's budget, power ratios, clock-gate enables and a planted BIST fault) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the project's checks |
| `make model-test`, `make cases` | the reference model's self-checks, and the generated test cases |

`build/` holds every built file. Make it a link to a cache folder if you want results to survive a fresh
checkout.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rtl/yardang_lsc.sv` |
| `tb/` | the self-checking testbench (`+test=` runs) and the small benches of the own checks |
| `model/` | the bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | generated directed cases that the bench reads |
| `constraints/` | `func.sdc` and `shift.sdc`, the sign-off modes, and `flow.sdc`, which the flow times both with |
| `flow/` | the OpenROAD and Yosys stages under make |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
