# Yardang-LSC

Yardang-LSC is the lens-shading table interpolator of an 8K broadcast camera processor. It multiplies every
raw Bayer pixel by a gain that depends on the pixel's place on the sensor and on the lens's zoom, focus and
iris. A blend engine mixes the eight calibration grids around the lens position into a working grid, a
row-setup unit runs a vertical Catmull-Rom cubic for each line, and two pixel lanes run the horizontal
cubic, multiply, round and clip at two pixels a clock. The block is one flat level, `yardang_lsc`, in
ASAP7 at 1.06 GHz with fourteen `fakeram_256x64` macros.

![Final block](doc/figures/final.png)

*The final database of run F4 of runs/runs.csv (the fifth clean build's detailed route after the
threshold-voltage ECO), fill and decap left out: twelve corner banks in facing pairs on the west, the two
working banks on the east, the blend spine between the corner-bank rows and the pixel lanes along the south.
Flops are blue, buffers orange, clock gates red, other logic green. `make figure-final` drew it from F4's
DEF, byte for byte the picture of F3, since the ECO changed only cells' threshold-voltage flavours.*

**Status: release 1.0, signed off.** Release 1.0 is the final database of run F4, built by `make signoff`
from a clean checkout of commit 9362510 (tag `release-1.0`) with an empty build folder, and judged by
`signoff run signoff/yardang_lsc.toml --release` (run REL1, record "Release 1.0" in `runs/`):

```
SIGNOFF PASS yardang_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

F4 is the fifth clean build's detailed route after the threshold-voltage ECO, which swaps 47 cells
between the LVT and SLVT flavours of the same cell and keeps every wire (record "Closure", section *Sixth
pass*). Sign-off cannot write its record in a release run, so the record `runs/signoff.csv` comes from run
SO6, a whole sign-off run with `--record` on the same final database built from a cached build folder; the
two builds' netlists and routed databases are byte for byte the same.

One item stays open, a row of `signoff/pending` that sign-off does not judge: the project's clock check
fails on the specification's skew budget of 60 ps at SS in five register groups (lane 96.1 ps, row setup
93.2 ps, blend 79.3 ps, tracker 66.6 ps, free-running 63.1 ps) and on 30 clock-tree buffer inputs over
60 ps at TT. A variant of the tree stage that balances each group (`make CLOCK_BALANCE=1`, record
"Closure", section *Seventh pass*) was built and routed once, but 143 of its clock nets were named like
their buffers and took no wires from the extracted SPEF, so its figures are not valid (on them, two groups
stayed over budget and hold missed by 1 ps at FF). The names are mended and unbuilt; the variant is not the
default and not signed off. The RTL is frozen at commit b7f9e29 (see *Yardang-LSC specification*, RTL freeze).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS with OCV, setup | 0.943 ns, slack >= 0 | +3.2 ps at SS (+118.1 ps at TT, +162.3 ps at FF) | REL1 on F4, 9362510 |
| hold at SS, TT and FF | slack >= 0 | +2.0 ps at FF, +7.6 ps at TT, +12.2 ps at SS, in func and shift | REL1 on F4, 9362510 |
| port registers against the mean clock arrival | within 47 ps | pass (sign-off); 38.9 ps at SS in the project's clock check | REL1 on F4, 9362510 |
| clock-pin slew at TT | <= 60 ps | 38.0 ps at register and macro clock pins; 76.5 ps at 30 clock-tree buffer inputs (project's clock check) | REL1 on F4, 9362510 |
| slew and capacitance | Liberty and SDC | pass, no pin over its limit at SS, TT or FF | REL1 on F4, 9362510 |
| pixels per cycle, sustained | >= 2.0 | 2.000 | bench `throughput`, 05793f5 |
| pixel latency, input port to output port | <= 10 cycles, no spread | 9 cycles in every run | bench, 05793f5 |
| full re-blend | <= 924 cycles | 889 cycles | bench `full_load`, 05793f5 |
| standard cells | about 50,000 (size check <= 100,050) | 71,056 at synthesis, 77,739 logic cells in the final database | REL1 on F4, 9362510 |
| starting utilization, aspect | 56%, about 3:2 | 55.6% (flow estimate 56.0%), core 230.256 x 153.360 um (1.50); 58.5% final | F4 (9362510), `make util-check` |
| SLVT share of cells | <= 32% | 16.0% of logic cells (12,445 of 77,739) | F4 (9362510), `make vt-check` |
| scan chains | 40, <= 250 flops, shift passes | 40, longest 226; every chain shifts on the final netlist | F4 (9362510), `make scan-check` |
| partial-load and idle power against full load | <= 55%, <= 15% | 29.9%, 12.5% (final netlist, extracted wires, TT) | F4 (9362510), `make power-ratio` |
| power at full load | reported | 95.571 mW with the macros' Liberty (sign-off); 22.37 mW with each macro at 3 mW while enabled (hand-off report) | REL1 on F4, 9362510; `make handoff-power` on F4, 9362510 |
| static IR drop at full load | <= 2.4% | 1.83% on the worst rail (sign-off); VSS 1.08%, VDD 0.86% with the hand-off power, 1.35% and 1.07% at 1.25 times it | REL1 on F4, 9362510; `make handoff-power` on F4 |
| DRC, LVS, antenna | clean | DRC and LVS pass (DRC on 77 of 384 windows; LVS traces metal and vias, ASAP7 has no deck); sign-off reports its antenna check as not applicable | REL1 on F4, 9362510 |
| line and branch coverage | >= 90% | 99.7% lines, 99.6% branches | sign-off `coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; survivor 92 (prefetch gate held on) is caught by `make gate-check`, which sign-off does not count | REL1, in CI |
| memory BIST on the final netlist | passes | passes (sign-off `gatesim`); a stuck bit planted in macro 5 fails it on that macro alone (`make gate-check`) | REL1 on F4, 9362510 |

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
| `make cts`, `global_route`, `route`, `vt`, `eco`, `final`, `gds` | clock tree, routing, the threshold-voltage ECO and the timing ECO on the routed database, the final database and netlist, and GDS (the final database comes from the threshold-voltage ECO; `FINAL_SOURCE=5_route` takes the route as it is and `FINAL_SOURCE=5_2_eco` the timing ECO's; `CLOCK_BALANCE=1` takes the tree stage with the group balance, which is not signed off) |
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
| `runs/` | the run table, `signoff.csv` (sign-off's record), and the records of runs that decided something, the release record among them |
