Release 1.0
===========

Release 1.0 of Yardang-LSC is the final database of run F4 (run table), built by ``make signoff`` from a
clean checkout with an empty build folder, and judged by a whole sign-off run with ``--release`` (run
REL1). Its flow, constraints, RTL and sign-off configuration are those of commit 9362510; the commits after
it up to the release run's checkout changed only documents, the run table, ``runs/signoff.csv`` and the
text of the one open row of ``signoff/pending``. The git tag ``release-1.0`` names commit 9362510.

How it was built
----------------

A clone of the repository at commit 9362510, with ``build/`` a link to a new, empty cache folder, ran
``make signoff SIGNOFF_ARGS="--release --record"`` at 8 threads (10 for detailed routing). The make built
every stage from the committed files; its sign-off step stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record had been written by run SO6 on the same final database built from the cached folder of the fifth
clean build (record "Closure", *Sixth pass*). The clone was then moved to commit 79f58a7, which holds SO6's
``runs/signoff.csv`` and touches no input of any stage, and ``signoff run signoff/yardang_lsc.toml -j 8
--release`` judged the build (REL1). The empty-folder build's netlist, DEF, routed database and the list of
the threshold-voltage ECO's swaps are byte for byte those of the cached build that SO6 judged.

Stage wall times of the empty-folder build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 205 s
   * - floorplan, scan swap, power grid
     - 29 s
   * - global placement, scan stitch, detailed placement
     - 792 s
   * - clock tree
     - 1,037 s
   * - global route and repair
     - 961 s (beside sign-off run SO6 in another folder)
   * - detailed route
     - 3,462 s at 10 threads
   * - extraction, threshold-voltage ECO (47 swaps)
     - 34 s, 461 s
   * - final database
     - 112 s
   * - GDS
     - about 150 s
   * - hand-off views
     - 107 s
   * - power and IR per workload
     - 680 s
   * - release sign-off run (REL1)
     - 1,678 s (28 minutes) at 8 threads

The make ran from 06:07 to 08:36 to GDS and the hand-off views and reports (about 2 h 30 min), and its
project checks took about 40 minutes more.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 207 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 1101 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=95.571 period_ns=0.943 setup_slack_ns=0.003212 hold_slack_ns=0.002006 ...
   SIGNOFF PASS yardang_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` built, from the final database: the abstract LEF, the netlist, SPEF for SS, TT and FF,
the SDC of each mode, a Liberty timing model at SS, TT and FF, and the power and IR reports of
``full_load``, ``partial_load`` and ``idle``. The abstract check passed 29 items; the timing-model check
passed 1,414 arcs at each corner (setup and hold within 0.002 ps of the block's own timing, clock-to-output
within 1.6 ps). At full load the block draws 22.37 mW at TT with each macro at 3 mW while enabled; the
static drop at 1.25 times that power is 1.07% on ``VDD`` and 1.35% on ``VSS``, against 3%. The views are
described in *Yardang-LSC integration guide*.

Memory BIST on the final netlist
--------------------------------

Sign-off's ``gatesim`` check ran every bench run, ``mbist`` among them, on the final netlist. The project's
gate check prints each macro's BIST line on that netlist, and fails on a stuck bit planted in one macro's
model:

.. code-block:: text

   gate-check: clean: 13589 ns: BIST macro 0 (corner bank 0): pass
   ...
   gate-check: clean: 13589 ns: BIST macro 11 (corner bank 11): pass
   gate-check: clean: 13589 ns: BIST macro 12 (working bank 0): pass
   gate-check: clean: 13589 ns: BIST macro 13 (working bank 1): pass
   gate-check: fault: gate-check: bit 17 of word 250 in macro 5 is stuck at 1
   gate-check: fault: 13589 ns: BIST macro 5 (corner bank 5): FAIL
   gate-check: pass, BIST reports the stuck-at cell in macro 5 alone and passes without it on build/yardang_lsc/6_final.v

All fourteen macros' lines read pass on the clean run (macros 1 to 10 left out above).

What failed or went unchecked
-----------------------------

- The project's clock check fails: five register groups are over the specification's skew budget of
  60 ps at SS (lane 96.1, row setup 93.2, blend 79.3, tracker 66.6 and free-running 63.1 ps), and 30
  clock-tree buffer inputs are over 60 ps at TT. It is the one row of ``signoff/pending``; sign-off does
  not judge it.
- ``--release`` and ``--record`` can't share a run, so the release run compared its figures with SO6's
  record, written from the cached build, rather than with a record of its own build. The two builds'
  netlists and routed databases are identical.
- The project's own checks ran in the empty-folder clone after the stopped sign-off step, as ``make
  signoff`` runs them. All pass except ``clock-check``: four-state simulation on the RTL and the final
  netlist, scan shift through all 40 chains (longest 226 flops), SLVT 16.0%, utilization 55.6% at the
  start and 58.5% placed, power ratios 29.9% and 12.5%, the gate check, the abstract check (29 items) and
  the timing-model check at SS, TT and FF (1,414 arcs each).
- Every other item of record "Closure", *What failed or went unchecked*, stands.
