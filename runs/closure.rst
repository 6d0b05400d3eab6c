Closure
=======

The first full pass (record "First full pass", run SO2) ended SIGNOFF OPEN with seven classes of misses.
This record takes each class to its cause, gives the fix and the runs before and after, and ends with the
second routed pass (runs C3, G4, R2, E3, F2 and SO3 of the run table). Stage scripts are as committed with
this record; the commit of each run is in the run table.

The second pass started from the placed database of run P2, so the placement, the scan chains and the
power grid are those of the first pass. The grid change of class 6 and the constraints of class 3 reach
placement only at the next full build.

Slew and capacitance
--------------------

Cause. The global-route stage ran ``repair_timing`` without ``repair_design``. One unbuffered 73 um net
from the lens tracker into the blend's control reached 728 ps of slew, and 33 pins were over 320 ps at SS
in SO2.

Fix. ``repair_design`` runs at global route and in the ECO, and each of those stages reports what is left
over a Liberty or SDC limit. Long nets now go to the upper layers (next class), which leaves fewer of them
to buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over a slew or capacitance limit
   * - SO2 (final database of F1)
     - 33 at SS over 320 ps, worst 515.6 ps at ``_078291_/A``; 14 at TT and FF
   * - G4 (global route of the new clock tree, repaired)
     - none at SS or FF
   * - F2 (final database of the new route)
     - none at SS or FF (final stage's report); SO3 at SS, TT and FF below

Setup at SS
-----------

Cause. Two things, in this order of weight. First, global routing used an even 25% adjustment on M2 to
M7, so long nets stayed on M2 and M3 while M7 carried 1.2% of its tracks. On the clock-tree database of
run C2, the worst path at global route (GT1) lost 726 ps in the wire from one corner bank's read pin to
the blend's select:

.. code-block:: text

   ^ u_corner_bank[11].u_sram.u_macro/rd_out[22] (fakeram_256x64)   239.8   738.5
   ^ _075885_/Y (AO221x1_ASAP7_75t_L)                                726.4  1464.9

Second, the placer had left most register-level clock gates beside their enable logic, a median of 34 um
and up to 94 um from the registers that they clock. The tree then hung a branch of up to 70 um below each
such gate, so its clock edge came well ahead of its registers', and the enable path lost the difference
(about 215 ps in run G2).

Fix. Global routing leaves half of M2 and 40% of M3 free and 15% of M4 to M7, routes the critical tenth of
the nets first and sends long nets to the less resistive layers. The clock-tree stage places each
register-level gate at the centre of its registers before it builds the tree (223 gates moved).

.. code-block:: text

   GT1 (old settings)   slow  -362.7 ps   M7 usage  1.18%
   GT2 (new settings)   slow   -61.0 ps   M7 usage  6.11%

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass
     - Second pass
   * - global route, before repair
     - G1: -362.7 ps
     - G3: -59.3 ps
   * - global route, repaired
     - G2: -199.1 ps
     - G4: -22.7 ps
   * - detailed route, extracted
     - R1: -105.1 ps, 72 endpoints
     - R2: -23.4 ps, -140.5 ps in all
   * - timing ECO's repair, before rerouting
     - E1: -2.0 ps
     - E3: +10.3 ps (10 ps margin met)

Once long nets ran on the upper layers, global route predicted the extracted slack within 1 ps (G4 -22.7 ps,
R2 -23.4 ps), where the first pass had been 94 ps pessimistic. Closing setup therefore needs the margin at
global route itself. The stage repairs with a 10 ps setup margin, yet G4 still ended 22.7 ps short, which
the ECO's repair then closed before rerouting.

Hold in both modes
------------------

Cause. The flow timed and repaired only the functional SDC, which holds ``scan_en`` at 0 and has a hold
false path from the scan inputs. Shift-mode hold from ``scan_in`` to the first flop of each chain was
never repaired (-128.5 ps at SS in SO2).

Fix. The flow reads ``constraints/flow.sdc``: the functional constraints with ``scan_en`` free and the
scan inputs' hold timed, so every hold repair covers the shift paths and the scan inputs with the same
clock tree. After the clock tree, global route and the final stage, each sign-off mode is timed from its
own SDC in a session of its own. The clock tree of C3 inserted 2,042 hold buffers against 701 in C2; the
extra ones serve the scan inputs and the direct scan links between registers on different leaves.

.. list-table::
   :header-rows: 1

   * - Run
     - Functional hold (SS / FF)
     - Shift hold (SS / FF)
   * - SO2 (F1)
     - +9.0 / -5.9 ps
     - -128.5 / -85.8 ps
   * - C3 (clock tree)
     - +18.6 / +10.0 ps
     - +34.0 / +10.8 ps
   * - G4 (global route, repaired)
     - +21.2 / +5.3 ps
     - +35.9 / +12.1 ps
   * - F2 (final, from R2)
     - +14.5 / -3.0 ps
     - +33.4 / +11.4 ps

Clock-pin slew
--------------

Cause. The register ``u_lens_tracker.corner_weight[32]_reg`` was placed 65 um from the twelve others
behind the same register-level gate, near its data, and the gate itself stood 70 um away, beside its
enable logic. Such a gate's branch has only a dozen registers, too few for the tree builder's sink
clustering, so one buffer drove all thirteen, and the routed wire to the lone register gave a 183 ps edge
at TT against the 60 ps limit. 49 clock pins were over in SO2.

Fix. The clock-tree stage places each register-level gate among its registers, then splits every leaf
whose registers stand more than 35 um from its driver onto a buffer placed among them (149 leaves in C3).
A port register that a split makes late is hung back ahead of the split buffer (two in C3, from 48.7 to
19.0 ps after the mean). The ECO splits any leaf whose clock pins still see more than 65 ps at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock-pin slew at TT
   * - SO2 (F1)
     - 183.0 ps at ``u_lens_tracker.corner_weight[32]_reg/CLK``, 49 of 8,883 pins over 60 ps
   * - F2 (``clock-check``, TT)
     - 84.1 ps at ``u_lane1.s1_pixel[14]_reg/CLK``, 20 of 13,167 tree pins over 60 ps

The rest sit on leaves that the 35 um rule did not split: 30 clock pins of R2 were over 65 ps at SS, on five
leaves, which the ECO split and could not route (below). A leaf limit nearer 25 um, or the ECO's split
moved into the clock-tree stage with the routed layers' resistance, is the next step.

Clock skew
----------

Skew was 177.4 ps at SS over 8,811 sinks in F1. It is not a sign-off limit, but it costs setup at the gate
enables and buys hold buffers. The specification's Skew budget section now sets 60 ps for the free-running
registers and for the registers of each unit gate, 30 ps for each macro group and 5% of the period for the
port registers, and ``make clock-check`` reports each group against it. On F1 the check fails: tracker
registers 113.6 ps, free-running registers 94.5 ps and blend registers 71.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - Group (budget)
     - F1 at TT
     - F2 at TT
   * - every clk pin (none)
     - 126.4 ps
     - 127.1 ps
   * - free-running registers (60 ps)
     - 70.2 ps
     - 80.6 ps
   * - tracker registers (60 ps)
     - 97.0 ps
     - 65.7 ps
   * - blend registers (60 ps)
     - 57.8 ps
     - 61.3 ps
   * - lane registers (60 ps)
     - 37.6 ps
     - 71.2 ps
   * - port registers (47.2 ps from the mean)
     - +28.0 ps
     - +52.9 ps

The skew did not come down. Gates placed among their registers and 149 split leaves moved the tracker's
registers closer together, but the splits added a buffer's delay to some registers of the free-running,
lane and lens-capture groups and not to their neighbours. Two of them are port registers on a split leaf,
65.4 ps after the mean at SS. The flow now hangs such registers back ahead of the split, at the clock tree
and in the ECO (19.0 ps after the mean on the tree of C3), but R2 was routed before that change. The next
clock tree should balance the split leaves against the rest, not only shorten them.

Clock wires start on M4, not on M5 as first planned: with M5 as the lowest clock layer, global routing did
not clear its overflow (record "First global route"). The specification now says so, and the tree is
estimated with M4's resistance and capacitance, where its leaves run.

IR drop
-------

Cause. The macro grid's 1 um halo also dropped the core grid's M2-to-M5 via stacks from the rails of the
rows along each macro's top and bottom edge. Under one corner-bank pair a 39 um stretch of 18 nm rail had
no stack, and the clock root buffers stood on it. That rail carried 42% of the VSS drop and 64% of VDD's
at the worst point. Each bump was also fed at three small points per strap rather than over its pad.

Fix. Each bump now feeds its straps along their whole length under the 16 um pad, and the macro grid's
halo spares the top and bottom edges (effective from the next placement). Sign-off's ``ir`` check, each run
with ``--only ir`` on the final database of F1:

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD
     - VSS
   * - As in SO2
     - 2.28%
     - 2.50% at ``delaybuf_162_clk`` (111.1, 28.6) um
   * - Feed over the pad
     - 2.11%
     - 2.30%
   * - Feed over the pad, and the missing stacks added (a model of the new halo)
     - 1.36%
     - 1.65%

``doc/figures/ir_vss_so2.png`` shows SO2's VSS map. On F2, which keeps the grid of P2 with the new feed, sign-off reads VSS 2.54% at
``clkbuf_0__033523_`` (106.3, 28.6) um, in the same row. The halo change reaches the layout at the next
placement.

RTL against the final netlist
-----------------------------

Cause. ``u_blend.total_carry`` is a one-word unpacked array, which Yosys handles as a memory. It dropped
the array's constant-zero bit 0 and numbered the other 31 bits from 0, so the netlist's
``total_carry[0][k]`` holds the RTL's bit k+1:

.. code-block:: text

   u_blend.total_carry: removing const-0 lane 0

Matched by name, each carry bit sat beside the wrong RTL bit, and all 64 bits of ``wb_wdata``, computed
from them, differed too. ``u_row_setup.data_weight`` moved behind a ROM's read register, which the check
then resolved by itself, and ``total_sum[0][2:0]`` is constant zero in the RTL.

Fix. A ``[[retimed]]`` entry names ``u_blend.total_carry`` with that reason. With it the check's registers
item passes: 8,625 of 8,888 points proved, the rest equal in 64 random runs. The RTL is unchanged. Packing
the arrays would avoid the renaming but changes the mapped netlist (71,036 cells against 71,087), so it was
left for a later release.

Timing ECO
----------

Cause. The first ECO took the wires off the nets of every cell within 1 um of a changed cell (7,356 nets),
and the router's first iteration ran past 25 minutes at 34 GB. Its stop on DRT-1231 was not caused by the
ECO's own nets.

Fix. The ECO now takes the wires off only the nets whose pins changed. Every unchanged cell is locked
through legalization, so only added and resized cells move, and those get a site of padding on each side.
On a pin without an access point, it takes the wires off that cell's nets and routes again.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells changed, nets rerouted
     - Route
   * - E1 (on R1)
     - 307 cells, 732 nets plus 6,624 around them
     - DRT-1231 at ``u_blend.g_corner[4].g_channel[0].word[53]_reg/SE``; retry stopped in its first
       iteration, 34 GB
   * - E2 (on R1, new script)
     - 446 cells, 1,191 nets
     - DRT-1231 at the same pin in the first attempt, with or without padding; retry stopped in its first
       iteration to give R2 memory
   * - E3 (on R2)
     - 95 cells (69 resized, 1 cloned, 28 hold buffers, 5 leaf splits, 2 port registers moved), 264 nets
     - DRT-1231 at ``u_lens_tracker.weight[9]_reg/SE`` after 11 minutes; the retry's first iteration took
       24.6 minutes and left 2,478 violations, its second about 20 minutes for 1,647; peak 34.3 GB; stopped
       after 64 minutes of routing to leave time for the sign-off run

.. code-block:: text

   ECO changed 95 cells and touched 264 nets
   [ERROR DRT-1231] Pin u_lens_tracker.weight\[9\]_reg/SE does not have access point
   [INFO DRT-0199]   Number of violations = 2478.
   [INFO DRT-0267] cpu time = 03:47:09, elapsed time = 00:24:37, memory = 31589.57 (MB), peak = 34308.23 (MB)

The ECO's route is not fixed. Rerouting 264 nets costs the router a pass over the whole block, and its
first iteration leaves thousands of violations where it rips up neighbours around the changed nets. In
all three runs the pin without an access point was the scan enable of a register that the ECO had not
changed, and padding the new cells did not prevent it, so abutting new cells are not its cause. The cause
is still open. The ECO therefore misses its target of an hour and 24 GB, and F2 was made from the detailed
route with ``FINAL_SOURCE=5_route``.

Routing time
------------

The detailed route of R1 took 9,445 s: 24, 35, 30 and 23 minutes in its first four iterations, which began
with 31,862 violations, and 31 minutes of late iterations on its last 9. The late violations' places were
not written, so the stage now writes a report after each iteration. The first iterations' violations came
from the crowding of M2 and M3, which the new adjustments relieve.

.. list-table::
   :header-rows: 1

   * - Iteration
     - R1: violations after, minutes
     - R2: violations after, minutes
   * - 0
     - 31,862, 24
     - 26,263, 29
   * - 1
     - 6,073, 36
     - 4,629, 43
   * - 2
     - 4,810, 30
     - 3,761, 28
   * - 3
     - 287, 23
     - 214, 22
   * - 4 and later
     - 18, 9, 9, 0 in 42 minutes
     - 5, 0 in 6 minutes
   * - total
     - 9,445 s
     - 7,948 s

R2 routed with 519,955 um of wire (M7 20,839 um against 4,036 um in R1). Its per-iteration reports put the
violations in one place. Of the 4,629 left after iteration 1, 2,056 lie in the west half of the blend spine
(x 20 to 80 um, y 60 to 100 um), between the corner-bank rows, 1,279 of them on M2, where end-of-line
keep-out faults lead. That is where the 12-to-8 select and the blend input register sit. The late tail is gone,
but the first iterations still take most of the time. Lowering the placement density of the spine, or
widening it, is the next step.

Sign-off run SO3
----------------

``signoff run signoff/yardang_lsc.toml -j 6 --record`` on the final database of F2 took 28 minutes:

.. code-block:: text

   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.023431 ns, u_pixel_stream.beat_row_sel[1]_reg/QN to u_lane1.diff10[14]_reg/D; 12 of 19029 endpoints miss
           fail hold/func/FF: -0.010409 ns, lens_valid to u_lens_capture.pos_seen_reg/D; 5 of 18940 endpoints miss
           fail hold/shift/FF: -0.010409 ns, lens_valid to u_lens_capture.pos_seen_reg/D; 5 of 18978 endpoints miss
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk: 0.06544 ns (at most 0.04715), u_lens_capture.pos_new_reg/CLK
           fail slew/func/TT: 84.095 ps (at most 60), u_lane1.s1_pixel[14]_reg/CLK; 6 of 8883 pins over
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.5441 % (at most 2.4), 17.8 mV at clkbuf_0__033523_ (106.272, 28.62)
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF OPEN yardang_lsc (not signed off): 25 passed; open: ir, slack, clocks

Every miss is a row of ``signoff/pending``, and runs/signoff.csv holds the figures that the run recorded.
The hold misses at FF and TT are the port register that a leaf split clocks 65 ps late, so the hold and
port-register rows have one cause. A first start of the run was stopped after 15 minutes, when its slack
check showed the shift-mode hold miss at that register, which the pending list did not yet name.

The project's checks on F2 (``make checks`` with the final netlist): four-state simulation, scan shift
through all 40 chains, SLVT 15.8%, utilization 58.7%, chains (longest 226), power ratios 30.1% and 13.0%
against 55% and 15%, and the gate check with the planted BIST fault pass. ``clock-check`` fails at every
mode and corner on the skew budget, and at TT on clock-pin slew. ``make handoff`` on F2 wrote the views;
its LEF check passed (29 items), and its model check passed at SS and TT but failed at FF on
``m_axi_araddr[11]``, whose model is 16.0 ps early against an allowance of 14.6 ps for its pin
capacitance. The allowance was set from F1's database, and the wire behind that output is longer in F2.
The hand-off power report (``make handoff-power``) gives 22.31 mW at full load with each macro at 3 mW while
enabled, ratios of 30.1% and 13.0%, and a drop at 1.25 times full load of 2.42% on VDD and 2.37% on VSS
against 3%, at the same row as sign-off's worst point.

Third pass: ``make signoff`` from a clean checkout
-------------------------------------------------

Four causes found on the second pass were fixed before the clean build, each judged on a scratch run of one
stage from the second pass's databases (runs GT3, CT1, PT1 and E4 of the run table):

- **Repair rounds at global route.** G4's repair met its 10 ps margin on the session's wires (+10.1 ps), and
  legalizing its cells and rerouting their nets took 32.8 ps of it (-22.7 ps). The stage now repeats the
  round on the new routes until setup at SS has 8 ps to spare and hold is met at both corners, at most
  three rounds. On C3's tree the second round repaired 13 endpoints and ended at +6.7 ps (GT3).
- **Far clock sinks in groups.** The leaf split put all far registers of a leaf on one buffer at their
  centroid. On F2 one such buffer, ``leaf_split_1185961``, drove six lane registers at x = 25 um and
  x = 175 to 183 um, 160 um apart, which gave the 84.1 ps clock-pin slew at TT. The split now groups the
  far registers, each group within 35 um of its farthest register, and gives each group its own buffer
  (149 leaves onto 159 buffers in CT1). The ECO splits slow leaves the same way, from 75 ps at SS, which
  stands for 53 ps at TT by R2's ratio of 1.41 (118.6 ps at SS against 84.1 ps at TT on the same pin).
- **Output buffers at their pins.** Placement left each output port's buffer near its logic, 12 to 20 fF
  of wire from the pin, and the timing model, which counts that wire as a capacitance at its driver,
  read ``m_axi_araddr[11]`` 16 ps early at FF. Placement now puts each of the 141 output buffers at the
  core's edge beside its pin (PT1: largest move in legalization 16.1 um, output ports 58.6 ps at SS).
- **An ECO only where the route fails.** Any touched net costs the router a pass over the whole block
  (E3). The ECO now repairs setup only when the extracted route misses it at SS, and hold only when it is
  missed at either corner, and leaves a route that meets timing as it is.

``make signoff`` also changed: it runs the sign-off before the hand-off checks and the project's own
checks, and fails if any of them fails, so that a failing own check no longer stops the sign-off run.

The clean build
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` started from a fresh clone with ``build/`` an empty folder, at
commit 5c68085, on 15 cores with the flow's pinned thread counts (8, and 10 for detailed routing). Two
earlier starts, at 0ae4901 and 9f7669f, were stopped at the clock tree and in synthesis to take in the fixes above, and each
new start began again from an empty folder. Its
first global route ended its single repair round at +3.2 ps, which the 8 ps spare above now refuses, so
that stage was stopped, the clone was updated to fbc9151, and make went on from global route. Make's
content hashes showed every earlier stage's inputs unchanged, so the synthesis, placement and clock tree
of the clean build stand for that commit too. The ECO's clock-slew threshold (af25543) was committed while
the detailed route ran, before make reached the ECO.

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Wall time
     - Result
   * - synthesis (S2)
     - 3 min
     - 71,087 cells, as S1
   * - floorplan, scan, grid, global placement, stitch, placement (P3)
     - 14 min
     - setup +11.0 ps and hold +9.8 ps at SS on placement estimates (P2: -25.1 ps)
   * - clock tree (C4)
     - 14 min
     - -19.8 ps setup at SS under the flow constraints, -34.1 ps in the functional mode at a gate enable
       fed from ``pix_in_valid``; hold +13.5 ps at SS and +9.5 ps at FF; 160 leaves split onto 178 buffers;
       port registers within 36.4 ps of the mean arrival at SS
   * - global route (G5)
     - 11 min
     - -47.1 ps before repair; +3.2 ps after the first round and +9.9 ps after the second; hold +20.3 ps
       at SS and +5.0 ps at FF; shift hold +24.2 and +8.2 ps; no overflow and no limit violation
   * - detailed route (R3)
     - over 3 h 50 min, not ended
     - 77 violations left after iteration 7; still routing when this record was committed

.. code-block:: text

   repair round 1: setup 3.2 ps at SS, hold 5.0 ps, after 381 s
   repair round 2: setup 9.9 ps at SS, hold 5.0 ps, after 463 s

The detailed route's first four iterations left 26,349, 4,699, 3,869 and 488 violations (R2: 26,263,
4,629, 3,761 and 214). Two thirds of the 488 lay in one spot, 326 of them between x = 160 and 180 um and
y = 60 and 100 um, east of the blend spine, on M2 to M4; iteration 4 alone then took 27 minutes for 258
left. Iterations 5, 6 and 7 left 129, 82 and 77, at 12 to 28
minutes each, so the route had all but stopped converging.

That spot is the row-setup unit, between corner bank 11 (its east edge at x = 150.5 um) and working bank 0
(its west edge at x = 183.0 um). Read from the database of G5, the 20 x 40 um window at x = 160 to 180 um
holds 4,232 cells at a cell density of 0.75, against 0.47 in the windows to its west and in the blend
spine: the unit's 630 registers, 563 clock-tree buffers, 152 clock loads and 511 hold buffers. Which
branches of the tree those buffers serve was not read. A lower placement density there, or a wider
channel, is the next routing-time fix; either needs a new placement.

.. code-block:: text

   REGION 160 60 180 100: 4232 cells, area 601.5 um2, density 0.75
     names: place 2343 u_row_setup 630 clkbuf 563 hold 511 clkload 152 rebuffer 13 delaybuf 11 leaf 7
   REGION 120 60 140 100: 2755 cells, area 378.7 um2, density 0.47

Fourth pass: the clock-cell pile
--------------------------------

All 77 violations left after R3's eighth iteration lay in one spot of 3 x 4 um, at x = 175 to 178 um and
y = 83 to 87 um, and 40 of them were between clock nets: the outputs of register-level gates
(``clknet_0__064604_`` and its neighbours), a delay buffer's net and the row-setup unit's leaf. Read from
the database of G5, the 7 x 8 um around it held 304 cells at a cell density of 1.03: 27 ``ICGx1`` gates,
30 ``BUFx16f`` and 16 ``BUFx12f`` tree buffers, 10 clock loads, 29 hold cells and 58 registers.

Those 27 gates are the row-setup unit's word gates. Each gates 32 registers of one of the 544-bit rows,
and each word's registers spread over the same 60 x 50 um (x = 152 to 221 um, y = 55 to 110 um), since a
row's bits sit beside the lanes and the working banks that read them. The tree stage puts every
register-level gate at the centre of its registers (second pass), so all 27 landed on one point, and the
tree builder put each word's ``BUFx16f`` root and some of its ``BUFx12f`` branch buffers beside it. The
legalizer then packed that pile into the nearest free sites.

.. code-block:: text

   ICG _126730_ 173.9,83.2
     _064561_: clkbuf_0__064561_@178.9,82.9
     clknet_0__064561_: clkbuf_2_3__f__064561_@179.4,82.3 clkbuf_2_2__f__064561_@183.9,59.9
                        clkbuf_2_1__f__064561_@169.0,94.0 clkbuf_2_0__f__064561_@168.6,78.6

The tree stage now pads every clock cell (gates, tree buffers, clock loads, delay buffers, split buffers and
macro clock buffers) by six sites on each side before each legalization, so that no two clock cells
abut and each clock pin keeps room for access. On the clean placement P3, with the same thread count as
the clean build, the trial CT2 padded 2,429 clock cells:

.. list-table::
   :header-rows: 1

   * - 6 x 6 um windows, read from the database
     - C4 (clean build, R3's tree)
     - CT2 (padded)
   * - densest window
     - 1.01, 76 clock cells
     - 0.91, 15 clock cells
   * - busiest window in clock cells
     - 76 cells at density 1.01
     - 42 cells at density 0.75
   * - setup at SS after the tree's repair (flow constraints)
     - -19.8 ps
     - -36.2 ps
   * - global route after repair (G5 against GT4)
     - +9.9 ps, FF hold +5.0 ps
     - +8.5 ps, FF hold +5.0 ps

.. code-block:: text

   repair round 1: setup -11.6 ps at SS, hold -6.1 ps, after 470 s
   repair round 2: setup 8.5 ps at SS, hold 5.0 ps, after 617 s

The fourth clean build started from an empty folder at 0705b0f for synthesis and placement, whose outputs
are byte-identical to those of the third (P3), and went on at 1461c5f from the clock tree. Its tree and
global route reproduce CT2 and GT4 exactly, as the thread count is the same.

The fourth clean build
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Wall time
     - Result
   * - synthesis (S2 again)
     - 3.5 min
     - byte-identical netlist
   * - floorplan to placement (P3 again)
     - 11.5 min (global placement 599 s)
     - identical placed DEF; setup +11.0 ps, hold +9.8 ps at SS on placement estimates
   * - clock tree (C5)
     - 1,001 s
     - as CT2: -36.2 ps setup at SS under the flow constraints, -38.6 ps in the functional mode; hold
       +15.5 ps at SS and +8.7 ps at FF; shift hold +29.7 and +10.5 ps
   * - global route (G6)
     - 955 s
     - as GT4: +8.5 ps setup at SS, +5.0 ps hold at FF after two repair rounds; shift hold +27.2 and
       +9.7 ps; no overflow
   * - detailed route (R4)
     - over 4 h 10 min, not ended
     - violations after iterations 0 to 8: 27,361, 5,271, 4,314, 419, 180, 110, 90, 49 and 48; the first
       five in 34, 48, 36, 30 and 20 minutes, the rest in about 15 each; peak 34.0 GB at 10 threads

The route's first iterations ran beside scratch runs of the tree stage at two to four threads, on 14 of the
15 cores in all, which may account for part of their length against R2 (29, 43, 28 and 22 minutes).

The pile is smaller, but the spot is not gone, and the route stalled there as R3 did: all 48 violations left
after iteration 8 lay within x = 175.6 to 177.3 um and y = 86.4 to 89.9 um. Of iteration 3's 419, 212 lay within
x = 171.5 to 178.0 um and y = 79.7 to 91.8 um, and the nets they name are again the word gates' outputs
(``_064627_``, ``_064563_``, ``_064602_``, ``_064620_``, ``_064616_``), their roots' nets and the
row-setup unit's registers. Padding spread the pile's cells over a larger area; it did not take the 27
gates, their roots and their branch buffers out of one place. Two more scratch trials of the tree stage
looked at that:

- CT7 put each register-level gate on its own slot of a 5 um grid, the nearest free one to its registers'
  centre. The busiest 6 x 6 um window still held 40 clock cells (CT2: 42).
- CT8 also moved each gate's tree root beside its gate, and the busiest window did not change (40 clock
  cells), while the row-setup group's skew grew from 97.3 to 128.6 ps before repair.

Read from the database of G6, the spot of R4's violations (x = 171.5 to 178.0 um, y = 79.7 to 91.8 um)
holds 368 cells at a cell density of 0.82: all 27 word gates, now side by side, 7 leaf buffers of the
row-setup unit's clock that drive them, 9 word-tree roots, 20 branch buffers, 5 clock loads, 50 hold cells
and 70 of the unit's registers.

.. code-block:: text

   cells 368 density 0.824
   ICG 27, root clkbuf_0 9, branch clkbuf 20, clkbuf_leaf_*_row_clk 7, clkload 5,
   hold 50, u_row_setup reg 70, other logic 133, taps 22

So the tree builder places a gate's root and branch buffers by the gate's registers, not by the gate. The
cause is the registers of each 32-bit word, spread over the whole row-setup channel. A fix at the cause
is a row-setup floorplan that keeps each word's registers together, or tree branches built per group of
nearby registers across the word gates; neither has been tried.

Clock skew after the pile
~~~~~~~~~~~~~~~~~~~~~~~~~

The padding leaves the tree as it was, and the skew with it. Read on placement estimates at SS from the
database of GT4, the leaf splits set the late end of most groups: registers behind a split buffer arrive
30 to 40 ps after the other registers of their class.

.. list-table::
   :header-rows: 1

   * - Group (budget 60 ps)
     - register-level gate, no split
     - register-level gate, behind a split
     - whole group
   * - row setup
     - 410.4 to 466.1 ps
     - 447.2 to 509.3 ps
     - 98.9 ps
   * - blend
     - 423.9 to 487.5 ps
     - 440.6 to 523.4 ps
     - 99.5 ps
   * - free-running
     - 447.2 to 494.1 ps
     - 533.7 to 534.0 ps
     - 94.5 ps

Four scratch trials of the tree stage on P3 looked for the fix. None is adopted yet, since none meets the
budget and a change of the tree needs a whole new build:

- CT3 drives each split buffer from the net ahead of its leaf's driver, beside that driver rather than
  behind it. Skew over every clk pin fell from 161.7 to 127.0 ps, the free-running group to 70.8 ps and the
  row-setup group to 70.5 ps; the lane group stayed at 111.1 ps. Its late end is lane 0's ``s1_pixel``
  registers at x = 14 um, whose split buffer hangs 122 um from its driver.
- CT4 added ``-balance_levels`` to CT3 and changed no arrival. CT5 set 25 um clusters and made the
  blend group worse (93.6 against 86.4 ps before repair).
- CT6 hung each far group on the net of its own domain whose arrival, with a linear wire model, best met
  the leaf's registers. The lane group came to 62.1 ps, 2.1 ps over its budget, but the trimming of the tree
  builder's delay chains then cut 9 buffers instead of 14 and left ``u_pixel_stream.beat_pixel0`` behind
  ten: 232.5 ps over every clk pin.
- In CT3 the tree's own repair (setup, hold and legalization) moved lane 0's ``s1_pixel`` registers from
  476.7 to 510.0 ps; why was not read.

The next step is to balance split groups against their leaf with repeaters for the far ones, and to
choose the delay chains to trim after the split, not before.

Fifth pass: the double-spaced word trees
----------------------------------------

Cause. The tree builder gives the root nets of every tree a non-default rule of double spacing, and
below each register-level gate that includes the net from the gate to its root buffer and the root net
itself. Read from G6, 555 nets carried the rule, and 87 of them started in the 13 x 15 um of the
row-setup channel where the 27 word gates and their roots stand. Of the 48 violations that R4 left after
iteration 8, 19 lay on those nets and the rest between signal nets squeezed beside them, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0__064617_ net:clknet_0__064628_
           bbox = (176.6770, 86.4320) - (176.7230, 86.4640) on Layer M6

Fix. The global-route stage clears the rule on the 450 nets below the register-level gates, which span at
most 62 um, and keeps it on the 105 nets of the trunk, from the clock ports through the unit and
macro-group gates. Both detailed routes (the stage and the ECO) now stop after iteration 8, so a spot
that does not converge still leaves a database, with its violations in the report and in sign-off.

The fifth clean build reused the tree of C5 (its inputs unchanged) and went on from global route.

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Wall time
     - Result
   * - global route (G7)
     - 683 s
     - +9.3 ps setup at SS, +5.1 ps hold at FF after two repair rounds; shift hold +27.2 and +9.7 ps;
       no overflow, no limit violations
   * - detailed route (R5)
     - 3,435 s
     - violations after iterations 0 to 7: 23,381, 4,426, 3,240, 147, 11, 1, 1 and 0; peak 31.4 GB at
       10 threads

Against R4 (27,361, 5,271, 4,314, 419, 180, 110, 90, 49 and 48, stopped after 4 h 10 min), iteration 3
left about a third of R4's violations (147 against 419), and the route ended clean in under an hour. R4's first iterations
ran beside scratch runs of the tree stage, which accounts for part of its 34 and 48 minutes against
R5's 15.7 and 19.3.

With the route under an hour, ``make signoff`` from an empty build folder comes to about three hours at
the pinned thread counts: synthesis 3.5 minutes, floorplan to placement 11.5 minutes, tree 1,001 s, global
route 683 s, detailed route 3,470 s, then on F3 the final stage 162 s, the hand-off views 149 s, power and
drop per workload 848 s, the sign-off run 41 minutes, and GDS, the hand-off checks and the project's
checks 39 minutes more, the last while the ECO ran beside them. The timing ECO, when asked for, adds
about an hour.

The ECO on the clean route
~~~~~~~~~~~~~~~~~~~~~~~~~~

Extracted, R5 misses setup at SS by 21.9 ps (TNS -114.9 ps), on the same class of path as F2
(``u_pixel_stream.beat_row_sel[0]_reg`` to ``u_lane1.diff13[13]_reg``), and hold at FF by 4.1 ps. Global
route had read +9.3 ps, so extraction cost 31 ps here, where it had cost 1 ps on R2. No clock pin is over
75 ps at SS and no port register needs moving, so the tree's splits did their work before routing.

The ECO of R5 (run E4) repaired setup and hold on its own session's wires and changed 122 cells, but its
route did not serve:

- The first attempt stopped on DRT-1231 at ``u_row_setup.row_a[260]_reg/SE``. The legalization pads every
  changed cell by one site, but the padding was set through a list whose names hold escaped brackets, and
  every resized register of that kind was skipped (STA-0349 warnings in the log).
- The retry routed only the touched nets between the kept wires. Its violations after iterations 0 to 8
  were 3,387, 1,571, 1,484, 1,187 and then 1,183 five times, each of those iterations taking under a
  second: 490 shorts and 232 spacing violations between signal nets spread over the block, which the
  router never ripped up.
- Hold repair left ``u_apb_regs.cfg_iris_bp[65]_reg/SI`` short at FF (RSZ-0064), on a path that the
  extracted route had met by 15.2 ps before the setup repair resized cells on it.

.. code-block:: text

   [INFO DRT-0195] Start 5th optimization iteration.
       Completing 100% with 1183 violations.
   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 30145.00 (MB)

Fix. The ECO pads its changed cells by their timing objects one at a time, puts a delay cell
(``HB1xp67``) ahead of each pin whose hold check repair leaves failing where setup at SS has over 100 ps
to spare, at most two rounds, and, once any net changed, takes the wires off every signal net and routes the
block again along its guides, as the route stage does. A dry run of the changed script to the route, on
R5 with its extraction, mended the one pin with two delay cells and read +5.2 ps of hold.

The ECO with the block rerouted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed ECO (run E5) repaired as E4 did, mended ``u_apb_regs.cfg_iris_bp[65]_reg/SI`` with two delay
cells, and rerouted every signal net. The route ended clean, in about the time of R5:

.. code-block:: text

   mended 2 hold checks with delay cells: hold 5.2 ps
   ECO changed 124 cells and touched 381 nets
   took the wires off all 78035 routed signal nets
   routed the ECO in detail in 3501 s
   router violations 0

Extracted by the final stage, though, E5 reads worse than R5 without the ECO:

.. list-table::
   :header-rows: 1

   * - Final database (run)
     - setup at SS
     - TNS at SS
     - hold at FF
   * - R5 without the ECO (F3)
     - -21.9 ps
     - -114.9 ps
     - -4.1 ps
   * - E5
     - -44.0 ps
     - -796.8 ps
     - -10.7 ps

The repair met setup on R5's own wires with 10 ps to spare, and the new route of the whole block took that
and 44 ps more. The worst path is again the row select that ``u_pixel_stream.beat_row_sel`` broadcasts to
both lanes: on E5 two of its buffer stages carry 122 and 147 ps of wire delay. A repair whose margin
rests on one set of wires can't survive a reroute of every net, so the ECO needs either a route that keeps
the untouched wires and converges (E4's did not) or a second round of repair on the new route. Neither was
tried in this pass, and F3 is the best routed database of the clean build.

Sign-off of the clean route without the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ECO ran again, a copy of the build folder took R5 to a final database without the ECO (run F3,
``FINAL_SOURCE=5_route``) and through a whole sign-off run (SO4, 41 minutes, without ``--record``). It
ends SIGNOFF FAIL with 25 checks passed. The real misses are the ECO's work:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst output388/A 0.3411 ns (at most 0.32), place4860/A 0.3376 ns (at most 0.32)
   fail setup/func/SS: -0.021873 ns (at least 0), u_pixel_stream.beat_row_sel[0]_reg/QN to u_lane1.diff13[13]_reg/D; 14 of 19029 endpoints miss
   fail hold/func/FF: -0.004071 ns (at least 0), u_row_setup.row_b[323]_reg/QN to u_row_setup.row_a[122]_reg/SI; 3 of 18940 endpoints miss

The clocks and IR checks failed only on rows of ``signoff/pending`` under which nothing fails any more:
every port register is within its budget, the worst clock-pin slew is 38.0 ps, and the drop is 1.34% on
VDD and 1.83% on VSS against 2.4%, so the grid fix of class 6 holds on a routed database. DRC (0
violations on 77 windows), LVS, routing, the gate-level runs and the rest pass. Sign-off's setup and
hold figures equal those that the ECO read on its own extraction of R5.

With those three rows taken out of ``signoff/pending``, the recorded run SO5 on the same files ends
SIGNOFF OPEN: 26 checks pass, and slack and electrical stay open under their rows.

.. code-block:: text

   SIGNOFF OPEN yardang_lsc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The make that started SO5 was stopped by a kill aimed at another build just after it started the
sign-off run, which went on to its end; the hand-off and project checks therefore ran only after SO4, on
the same files. The project's checks on F3 pass except ``clock-check``: four-state
simulation on the RTL and the final netlist, scan shift through all 40 chains, SLVT 16.0% of logic
cells, utilization 58.5%, chains, power ratios (partial load 29.8%, idle 12.5% of full load), the gate
check with its planted BIST fault, the abstract check (29 items) and the timing-model check at SS, TT and
FF (1,414 arcs each).

Clock skew trials on the same tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three more scratch trials of the tree stage on P3 (CT9 to CT11, two threads, skew read by the project's
clock check at SS on placement estimates) went after the causes read from C5's arrivals. Each split
buffer sits 77 to 84 ps after its leaf driver, the 35 um rule split clock gates as if they were far
registers (the lane unit's gate sits behind a split, which delays all 1,292 lane registers by 39 ps),
and blend gate ``_087328_`` drives 418 registers over 117 x 64 um through two branch buffers.

.. list-table::
   :header-rows: 1

   * - Group (budget 60 ps)
     - C5
     - CT9
     - CT10
   * - every clk pin
     - 161.6
     - 123.2
     - 100.1
   * - lane
     - 111.9
     - 53.3
     - 53.3
   * - blend
     - 99.5
     - 65.2
     - 65.2
   * - row setup
     - 98.9
     - 75.3
     - 75.3
   * - free-running
     - 94.5
     - 57.5
     - 53.0
   * - tracker
     - 83.5
     - 66.2
     - 66.2
   * - prefetch
     - 61.9
     - 68.6
     - 45.5
   * - setup WNS at SS after repair
     - -36.2
     - -32.9
     - -35.6

CT9 moves each split group up its own branch to the tap whose arrival meets the leaf's own registers, with a
repeater for a group more than 70 um from its tap. CT10 measures groups and leaves at the registers,
through any clock gate, and brings the port registers to +39.0 ps from the mean. CT11 adds copies of
branch buffers among far leaf buffers and changes no group. What stays over is the blend gates' group
under a split that hangs directly below a delay chain (no higher tap), the tracker's ``divide_step``
registers at x = 30 um, and the spread of the 27 row-setup word-gate outputs (349 to 386 ps). None is
adopted, since none meets every group and a new tree needs a new build. Skew was read at SS only, and
nothing was routed.

Tests
-----

Mutant 92 (the prefetch unit's clock gate held on) still survives sign-off's mutant check, because the
bench may not reach inside the design and the gate's enable is not visible at the ports. The project's
gate check (``make gate-check``) wraps the unchanged bench and watches every unit and macro-group gate
enable and every macro's chip enable: all twelve runs pass on the RTL, the synthesized and the final
netlist, and every run fails with mutant 92's change. The ``mbist`` run prints a line per macro, and a
stuck bit planted in one macro's model makes it fail on that macro alone.

The RTL's assertions now wait for the first reset. 72 of 72 bench runs over six random start seeds pass,
where 36 stopped at time 0 before, and the synthesized netlist is byte-identical to that of the RTL freeze.

What failed or went unchecked
-----------------------------

- The timing ECO has not improved any routed database. E4's route of the touched nets stuck at 1,183
  violations, and E5's reroute of the whole block read -44.0 ps at SS against the -21.9 ps of the route
  that it started from. So the final database F3 has no ECO, and setup (-21.9 ps at SS), hold (-4.1 ps at
  FF) and slew (17 pins over 320 ps at SS) stay open in ``signoff/pending``. Why E4's later iterations
  found nothing to rip up was not read; whether a single route attempt (no DRT-1231 retry in the session)
  would converge was not tried.
- The sign-off run SO4 on F3 was started by ``make signoff`` in a copy of the build folder, with
  ``FINAL_SOURCE=5_route`` on the command line, while the ECO ran again; the recorded run SO5 repeats it
  on the same files. The fifth clean build reused synthesis, placement and the tree of the fourth (their
  inputs unchanged, byte-identical outputs), so its stages from an empty folder are the fourth's up to
  the tree and this pass's from global route; ``make signoff`` now takes the final database from the
  detailed route by default, so that it rebuilds F3.
- The first ECO rerun (E5) was killed by the kernel for lack of memory after 42 minutes, when it ran
  beside SO4's checks; it was started again alone.
- The clock-tree trial CT1 stopped its hold repair with RSZ-0064 at -22.6 ps on a shift path between two
  gated branches, each behind a chain of 13 delay buffers from the tree builder; global route's repair
  then met hold there (+5.0 ps in a trial on CT1's tree). Why the repair stopped at the tree was not found.
- Clock skew is over the specification's budget, and ``clock-check`` fails on F3: at SS lane 96.1, row
  setup 93.2, blend 79.3, free-running 68.2 and tracker 66.6 ps against 60 ps, and 30 clock-tree buffer
  inputs over 60 ps at TT (worst ``macro_clock_buffer_56051/A`` at 76.5 ps). The trials CT3 to CT11 found
  no change that brings every group within it, and none is adopted. CT10 is the best (100.1 ps over every
  clk pin on placement estimates, three groups within budget) and was not routed.
- Padding the clock cells cost setup at the tree (-36.2 ps in C5 against -19.8 ps in C4, flow
  constraints); global route's repair took it back. Its effect on hold cells and power has not been
  measured.
- The 31 ps that extraction took from global route's setup figure on R5 (G7 +9.3 ps, R5 -21.9 ps), where
  R2 had matched within 1 ps, was not explained.
