# Yardang-LSC

Yardang-LSC is the lens-shading table interpolator of an 8K broadcast camera processor. It multiplies every
raw Bayer pixel by a gain that depends on the pixel's place on the sensor and on the lens's zoom, focus and
iris. A blend engine mixes the eight calibration grids around the lens position into a working grid, a
row-setup unit runs a vertical Catmull-Rom cubic for each line, and two pixel lanes run the horizontal
cubic, multiply, round and clip at two pixels a clock. The block is one flat level, `yardang_lsc`, in
ASAP7 at 1.06 GHz with fourteen `fakeram_256x64` macros.

![Final block](doc/figures/final.png)

*The final database of run F16 of runs/runs.csv (the port mends with the branched-chain trim, commit 1ed1f32), fill
and decap left out: twelve corner banks in facing pairs on the west, the two working banks on the east, the
blend spine between the corner-bank rows and the pixel lanes along the south. Flops are blue, buffers orange,
clock gates red, other logic green. `flow/figure.py` (`make figure-final`) drew it from F16's DEF.*

**Status: `main` mends three defects at the ports; its layout F16 meets every sign-off limit but misses the block's hold margin.** Release 1.1
has three defects that `main` mends in the RTL (*Yardang-LSC specification*, RTL freeze): under lines of
fewer than 80 beats, or a stream of start-of-frame beats, a new grid never swapped in; lines past y = 8,192
took the gains of the top grid rows again; and a refused BIST start cleared `STATUS.7`. Each has a bench run
that fails on the RTL before the mend (`short_lines`, `tall_frame`, `bist_refused`, run by `make bench-runs`).

F16 is `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit 1ed1f32, with its build folder
seeded by this machine's synthesis and placement of the same inputs (record "Closure", *Fourteenth pass*).
Its tree stage now trims the tree builder's delay chains below branching delay buffers, which F15's never
did, and F16's port registers stand within +34.4 ps of the mean clock arrival at SS in the flow's final
report (F15: +86.7 ps in sign-off, 193 of 406 over the 47.2 ps limit). Its sign-off run SO17 (`signoff run signoff/yardang_lsc.toml --release` on F16's files) ends:

```
SIGNOFF FAIL yardang_lsc (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults
```

Port skew now passes at every corner: the clocks failure is only the pending row of the port skew, under
which nothing fails any more, and the row is removed. The goals failure is the block's hold margin,
`hold_slack_ns` 3.925 ps against at least 5 ps, now a pending row. DRC, LVS, slack, IR, power, gate
simulation and mutants (survivor 92, caught by `make gate-check`) pass. A whole sign-off run with the new
pending list was not repeated.

F16 misses two of the block's own margins: hold at FF in `shift` mode is +3.9 ps against +5 ps (a
`scan_in[14]` input into `u_lens_capture.pos_zoom[6]_reg`, where the threshold-voltage ECO found no swap),
and the project's clock check reads the free-running group at 62.8 ps at SS against its 60 ps budget on the
final database (50.4 ps on the detailed route before the ECO). Setup is +11.0 ps at SS, inside its margin.
Both misses and the estimate check are rows of `signoff/pending`.
Commit 7300a52 (the port climbs aimed at 3% of the period) came after F16's tree stage and has been judged
on the tree only (trial CT30).

**Release 1.1 stays the signed-off release, with the three defects above.** Release 1.1 is the final database of
run F8 (the seventh build: the clock tree balanced by register group, detailed route R7 and the
threshold-voltage ECO V8), built from a clean checkout of commit 98637ee (tag `release-1.1`) with an empty
build folder and judged by `signoff run signoff/yardang_lsc.toml --release` (run REL2, record "Release
1.1" in `runs/`):

```
SIGNOFF PASS yardang_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Every project check passes on the release build, the clock check among them: every register group is within
the specification's 60 ps skew budget at SS, TT and FF in both modes (the widest, row setup, at 59.7 ps at
SS), and no clock-tree pin is over 60 ps at TT. Timing closes by thin margins, +1.4 ps of setup at SS and
+1.7 ps of hold at FF.

**Release 1.2 is not cut.** The block's own sign-off margins (*Yardang-LSC specification*, Sign-off margins)
ask for +10 ps of setup at SS, +5 ps of hold everywhere, every register group 5 ps inside its skew budget and
global route within 10 ps of the extracted route. The candidate, run F11, was built from a clean checkout
of commit 7bb984e with an empty build folder by `make signoff SIGNOFF_ARGS=--release` (run SO13) and
recorded on the same build by a whole sign-off run with `--record` (run SO14, record "Release 1.2
candidate"), which wrote `runs/signoff.csv`:

```
SIGNOFF OPEN yardang_lsc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

F11 meets every limit of the specification, the hold margin (+6.0 ps at FF) and every register group's skew
margin (widest, free-running, 53.6 ps at SS), and every project check passes but one. It misses the setup
margin, +6.1 ps at SS against +10 ps, and the estimate check, where global route reads up to 66.8 ps above
the extracted route. Each miss is a row of `signoff/pending` with its best figure and cause, and record
"Closure", sections *Ninth pass* and *Tenth pass*, has the attempts: F9 met the setup margin (+11.6 ps) but
had 30 pins over the data slew limit, and F10 fixed the slew and the skew margin but missed setup (-9.6
ps). Release 1.1 therefore stays the signed-off release; its figures are in the table below beside F11's.

The flow on `main` builds further than F11. F12, a clean-checkout `make signoff SIGNOFF_ARGS=--release` of
commit 1841df6 (run SO15), clocks the lane group 16.4 ps later at the tree: the lane endpoints that limited
F11 end at +11.0 ps, but setup at SS is +5.0 ps, now at clock gate `_071673_`'s enable from the port
`pix_in_sof` (`SIGNOFF FAIL`, 28 passed; failed: goals). Every other limit and margin of F12 is met, and
the estimate check reads 51.9 ps. Commit 025e074 then puts each input port's buffer beside its pin; it was
judged on trials from F11's placement (record "Closure", *Eleventh pass*): it helped at the tree and global
route, but its route trial read -50.9 ps extracted (F12's -25.1 ps) and its ECO's first pass -6.7 ps, so it
is not shown to help setup, and it has not been built from an empty folder.

Since then (record "Closure", *Twelfth pass*), `main` changes the logic once after RTL freeze, for a reason
from the timing reports: the register file keeps the order of each neighbouring breakpoint pair in a
register computed one cycle ahead, so the commit check that enables the working registers' clock gate
(`_071673_` above) needs no comparator; the function at the ports is unchanged, and simulation assertions
in every bench run compare the new check with the old. The floorplan keeps the outline of RTL freeze. The
threshold-voltage ECO no longer swaps the clock cells above the register that the port budgets count from,
which had made F12's ECO read +9.7 ps where sign-off read +5.0 ps. The tree stage moves late port
registers and their gates earlier, after the first build of the new logic (F13, stopped during global
route) put 21 port registers over sign-off's 47.2 ps limit at the tree. None of this has reached a routed
build yet. F14, a clean-checkout `make signoff SIGNOFF_ARGS=--release` of commit 67c8375, was stopped after
its tree stage: no clock-gate enable is among its worst paths any more (setup -46.8 ps at SS on the tree,
against -61.4 ps on F12's), but 318 port registers lie beyond sign-off's 47.2 ps from the mean arrival,
the free-running group's late and the prefetcher's early, which the tree's group balance does not align
with the mean. F15 shows the same cause with the port mends, all of its port registers late.
Release 1.0 (tag `release-1.0`, run F4) left the clock check open, with five groups over the skew budget. The RTL was frozen
at commit b7f9e29; the one change since, to the commit check, is in *Yardang-LSC specification*, RTL freeze.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS with OCV, setup | 0.943 ns, slack >= 0; block's margin >= +10 ps at SS | F15: +11.1 ps at SS (+126.2 ps at TT, +175.4 ps at FF), margin met; release 1.1: +1.4 ps at SS, margin not met; candidate F11: +6.1 ps at SS | SO16 on F15, 39f9c94; REL2 on F8, 98637ee; SO13 on F11, 7bb984e |
| hold at SS, TT and FF | slack >= 0; block's margin >= +5 ps | F15: +6.1 ps at FF, +13.0 ps at TT, +19.4 ps at SS, in func and shift, margin met; release 1.1: +1.7 ps at FF, margin not met; F11: +6.0 ps at FF | SO16 on F15, 39f9c94; REL2 on F8, 98637ee; SO13 on F11, 7bb984e |
| port registers against the mean clock arrival | within 47 ps | F15: fail, +86.7 ps at SS (193 of 406 over), +66.4 ps at TT, +54.0 ps at FF, all late, in `signoff/pending`; release 1.1: pass, worst 25.6 ps at SS; F11: pass, 25.3 ps | SO16 on F15, 39f9c94; REL2 on F8, 98637ee; SO13 on F11, 7bb984e |
| clock-pin slew at TT | <= 60 ps | F15: 36.3 ps at clock pins (sign-off), 48.5 ps at tree buffer inputs, none over 60 ps; release 1.1: 42.0 ps and 52.3 ps; F11: 40.7 ps and 54.6 ps | SO16 and `make clock-check` on F15, 39f9c94; REL2 on F8, 98637ee; F11, 7bb984e |
| clock skew per register group at SS | <= 60 ps (macro groups 30 ps); block's margin 5 ps inside, <= 55 ps (25 ps) | F15: free-running 85.7 ps (62.3 ps at TT), over the budget; row setup 55.3, lane 40.6, tracker 34.0, blend 31.7, prefetch 28.2 ps; corner-bank macros 12.2 ps (project's clock check fails, in `signoff/pending`). F8: row setup 59.7, free-running 44.4 ps. F11: free-running 53.6, row setup 52.4 ps, limit and margin met | `make clock-check` on F15 (39f9c94), F8 (98637ee) and F11 (7bb984e) |
| global route's setup estimate against the extracted route, 20 worst endpoints at SS | block's own: within 10 ps each | F15's build: 19 of 20 beyond 10 ps, worst 43.8 ps (G18 against R13), open; F11's: none within 10 ps, worst 66.8 ps; F9's: 8 of 20 within 10 ps | `make estimate-check` on F15's build, 39f9c94; F11's, 7bb984e |
| slew and capacitance | Liberty and SDC | F15: pass, no pin over its limit at SS, TT or FF; release 1.1: pass; F11: pass, worst 290.9 ps at SS against 320 ps | SO16 on F15, 39f9c94; REL2 on F8, 98637ee; SO13 on F11, 7bb984e |
| pixels per cycle, sustained | >= 2.0 | 2.000 | bench `throughput` in SO16, 39f9c94 |
| pixel latency, input port to output port | <= 10 cycles, no spread | 9 cycles in every run | bench in SO16, 39f9c94 |
| full re-blend | <= 924 cycles | 889 cycles | bench `full_load` in SO16, 39f9c94 |
| standard cells | about 50,000 (size check <= 100,050) | F15: 71,946 at synthesis (sign-off's count), 81,491 logic cells in the final database; release 1.1: 71,056 and 77,838 | SO16 and `make vt-check` on F15, 39f9c94; REL2 on F8, 98637ee |
| starting utilization, aspect | 56%, about 3:2 | F15: 55.8% (flow estimate 56.1%), core 230.256 x 153.360 um (1.50), 59.5% final; release 1.1: 55.6%, 58.6% final | `make util-check` on F15 (39f9c94) and F8 (98637ee) |
| SLVT share of cells | <= 32% | F15: 15.6% of logic cells (12,674 of 81,491); release 1.1: 16.5% (12,809 of 77,838) | `make vt-check` on F15 (39f9c94) and F8 (98637ee) |
| scan chains | 40, <= 250 flops, shift passes | F15: 40, longest 227; every chain shifts on the final netlist; release 1.1: 40, longest 226 | `make scan-check` on F15 (39f9c94) and F8 (98637ee) |
| partial-load and idle power against full load | <= 55%, <= 15% | F15: 30.3%, 12.9% (final netlist, extracted wires, TT); release 1.1: 30.0%, 12.6% | `make power-ratio` on F15 (39f9c94) and F8 (98637ee) |
| power at full load | reported | F15: 95.956 mW with the macros' Liberty (sign-off), 22.70 mW with each macro at 3 mW while enabled (hand-off report); release 1.1: 95.817 mW and 22.61 mW | SO16 and `make handoff-power` on F15, 39f9c94; REL2 on F8, 98637ee |
| static IR drop at full load | <= 2.4% | F15: VSS 1.54%, VDD 1.34% (sign-off), maps of F15 in `doc/figures/ir_vdd.png` and `ir_vss.png` (`make ir-maps`); release 1.1: VSS 1.71%, VDD 1.34% | SO16 on F15, 39f9c94; REL2 on F8, 98637ee |
| DRC, LVS, antenna | clean | F15 and release 1.1: DRC and LVS pass (DRC on 77 of 384 windows; LVS traces metal and vias, ASAP7 has no deck); sign-off reports its antenna check as not applicable | SO16 on F15, 39f9c94; REL2 on F8, 98637ee |
| line and branch coverage | >= 90% | 99.7% lines, 99.3% branches (the new line count's stop is reached only by `tall_frame`, outside sign-off's runs) | sign-off `coverage` in SO16, 39f9c94, and in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; survivor 92 (prefetch gate held on) is caught by `make gate-check`, which sign-off does not count | SO16 on 39f9c94, in CI |
| memory BIST on the final netlist | passes | F15 and release 1.1: passes (sign-off `gatesim`); a stuck bit planted in macro 5 fails it on that macro alone (`make gate-check`) | SO16 on F15, 39f9c94; REL2 on F8, 98637ee |

## Using the repository

You need these tools on the path: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts
as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 (standard library only). The flow reads the ASAP7 platform of the installed OpenROAD flow scripts
from `$FLOW_HOME/platforms/asap7` at run time and copies none of its files.

The test command is `make ci`. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench runs beyond sign-off's list of twelve (`make bench-runs`), the model's self-checks, the flow through global placement and scan stitching with its constraint,
macro and supply checks, the sign-off command's early run on the placed database, and the floorplan and
scan check. `.ci/run` installs what is missing and calls it.

| target | what it does |
|---|---|
| `make ci` | the checks above, from a clean build folder in about 20 minutes |
| `make synth`, `floorplan`, `place` | the flow up to a stage; each stage is redone only when the content of its inputs changes |
| `make cts`, `global_route`, `route`, `vt`, `final`, `gds` | clock tree, routing, the threshold-voltage ECO on the routed database, the final database and netlist, and GDS (the final database comes from the threshold-voltage ECO, and `FINAL_SOURCE=5_route` takes the route as it is; the tree stage balances each register group to the skew budget, and `CLOCK_BALANCE=0` takes release 1.0's tree stage instead) |
| `make handoff` | LEF, late and early Liberty per corner, SPEF, SDC per mode and netlist for chip integration, with the LEF and timing-model checks, and power and IR drop per workload (see *Yardang-LSC integration guide*) |
| `make bench-runs` | the bench's runs beyond sign-off's list of twelve, `short_lines`, `tall_frame` and `bist_refused`, on the RTL, each of which must end BENCH PASS |
| `make checks` | the project's own checks (the bench runs above, four-state simulation, scan shift, Vt mix, utilization, chains, clock skew against the specification's budget less the block's 5 ps margin and clock slew, power ratios, clock-gate enables and a planted BIST fault, and global route's setup estimate against the extracted route) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run beside the hand-off and project checks, each with its own log in `build/yardang_lsc/logs`, and the drop maps from the sign-off run; every stage's wall time goes to `build/yardang_lsc/reports/stage_times.txt` |
| `make ir-maps` | the `VDD` and `VSS` drop maps in `doc/figures` from the last sign-off run's static IR check (`IR_MAP_RUN` names the run in the picture) |
| `make model-test`, `make cases` | the reference model's self-checks, and the generated test cases |

The block has no routing ECO. A change that moves a cell or a wire needs a new detailed route of the whole
block, since a trial ECO of six cells took the time and memory of a whole route and rerouted 130 nets that it
had not touched (record "Closure", section *Ninth pass*).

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
