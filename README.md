# Yardang-LSC

Yardang-LSC is the lens-shading table interpolator of an 8K broadcast camera processor. It multiplies every
raw Bayer pixel by a gain that depends on the pixel's place on the sensor and on the lens's zoom, focus and
iris. A blend engine mixes the eight calibration grids around the lens position into a working grid, a
row-setup unit runs a vertical Catmull-Rom cubic for each line, and two pixel lanes run the horizontal
cubic, multiply, round and clip at two pixels a clock. The block is one flat level, `yardang_lsc`, in
ASAP7 at 1.06 GHz with fourteen `fakeram_256x64` macros.

![Final block](doc/figures/final.png)

*The final database of run F2 of runs/runs.csv (the second detailed route, without the timing ECO), fill
and decap left out: twelve corner banks in facing pairs on the west, the two working banks on the east, the
blend spine between the corner-bank rows and the pixel lanes along the south. Flops are blue, buffers
orange, clock gates red, other logic green. `make figure-final` draws it from the final DEF.*

**Status: not signed off.** The latest whole sign-off run is SO3, on the final database of run F2 (the
second pass, record "Closure" in `runs/`). It ends SIGNOFF OPEN: 25 checks pass and three (slack, clocks,
ir) stay open, each a row of `signoff/pending`, and its figures fill the table below. The misses: setup at
SS by 23.4 ps (12 endpoints, against 105.1 ps in SO2); hold by 10.4 ps at FF at one port register in both
modes, which a leaf split clocks 65 ps late, and the same register over the 47.2 ps port-register limit;
clock-pin slew 84.1 ps at TT against 60 ps at 6 pins (183.0 ps at 49 in SO2); and VSS drop 2.54% against
2.4%. The project's clock check fails on the specification's skew budget.

The third and fourth passes are `make signoff` from a clean checkout with an empty build folder (record
"Closure", sections *Third pass* and *Fourth pass*). They carry the grid fix for the VSS drop and four more
fixes found on the second pass: repair rounds at global route, far clock sinks split in groups (one buffer
had served registers 160 um apart), output buffers beside their pins, and a timing ECO that leaves a route
meeting timing as it is. The fourth also pads every clock cell by six sites, since the third's detailed
route (R3) stalled at 77 violations in a pile of 27 row-setup word gates and their tree roots. Both reached
setup and hold at global route (+9.9 ps in G5, +8.5 ps in G6 at SS; +5.0 ps hold at FF), and neither
detailed route ended within its session: R4 stalled at 48 violations after nine iterations and 4 h 10 min,
all in one spot of the row-setup channel. So neither has a final database or a sign-off run, and release 1.0 is not cut. The RTL
is frozen at commit b7f9e29 (see *Yardang-LSC specification*, RTL freeze).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS with OCV, setup | 0.943 ns, slack >= 0 | -23.4 ps at SS, 12 endpoints (sign-off); +8.5 ps at global route in the fourth clean build | SO3 on F2; G6 |
| hold at SS, TT and FF | slack >= 0 | -10.4 ps at FF and -7.2 ps at TT at one port register in func and shift; shift hold from `scan_in` passes | SO3 on F2 |
| port registers against the mean clock arrival | within 47 ps | 65.4 ps at SS and 52.9 ps at TT (two lens-capture registers on a split leaf) | SO3 on F2 |
| clock-pin slew at TT | <= 60 ps | 84.1 ps, 6 of 8,883 pins over | SO3 on F2 |
| slew and capacitance | Liberty and SDC | pass at SS, TT and FF | SO3 on F2 |
| pixels per cycle, sustained | >= 2.0 | 2.000 | bench `throughput`, 05793f5 |
| pixel latency, input port to output port | <= 10 cycles, no spread | 9 cycles in every run | bench, 05793f5 |
| full re-blend | <= 924 cycles | 889 cycles | bench `full_load`, 05793f5 |
| standard cells | about 50,000 (size check <= 100,050) | 71,087 at synthesis, 77,648 logic cells in the final database | S1, b7f9e29; F2 |
| starting utilization, aspect | 56%, about 3:2 | 55.6% (flow estimate 56.0%), core 230.256 x 153.360 um (1.50); 58.7% final | F2, `make util-check` |
| SLVT share of cells | <= 32% | 15.8% of logic cells | F2, `make vt-check` |
| scan chains | 40, <= 250 flops, shift passes | 40, longest 226; every chain shifts on the final netlist | F2, `make scan-check` |
| partial-load and idle power against full load | <= 55%, <= 15% | 30.1%, 13.0% (final netlist, extracted wires, TT) | F2, `make power-ratio` |
| power at full load | reported | 95.521 mW with the macros' Liberty; 22.41 mW with each macro at 3 mW while enabled (hand-off report on F1) | SO3 on F2 |
| static IR drop at full load | <= 2.4% | VSS 2.54%, VDD within | SO3 on F2 |
| DRC, LVS, antenna | clean | pass (DRC on 77 of 384 windows; LVS traces metal and vias, ASAP7 has no deck) | SO3 on F2 |
| line and branch coverage | >= 90% | 99.7% lines, 99.6% branches | sign-off `coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; survivor 92 (prefetch gate held on) is caught by `make gate-check`, which sign-off does not count | SO3, in CI |
| memory BIST on the final netlist | passes | passes (sign-off `gatesim`); a stuck bit planted in macro 5 fails it on that macro alone (`make gate-check`) | SO3 on F2 |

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
