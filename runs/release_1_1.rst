Release 1.1
===========

Release 1.1 of Yardang-LSC is the final database of run F8 (run table): the seventh build, whose clock tree
is balanced by register group to the specification's skew budget, after the threshold-voltage ECO. It was
rebuilt from a clean checkout with an empty build folder and judged by a whole sign-off run with
``--release`` (run REL2). Its flow, constraints, RTL and sign-off configuration are those of commit 98637ee;
the commit of the release run's checkout, 9ffad4a, changed only documents, the run table, the layout
picture, ``runs/signoff.csv`` and the comment lines of ``signoff/pending``, which is no input of any stage.
The git tag ``release-1.1`` names commit 98637ee. What changed since release 1.0 is in record "Closure",
sections *Seventh pass* and *Eighth pass*.

How it was built
----------------

A clone of the repository at commit 98637ee, with ``build/`` a link to a new, empty cache folder, ran
``make gds build/yardang_lsc/handoff/.views handoff-power``, the prerequisites of ``make signoff``, at 8
threads (10 for detailed routing). The sign-off step of ``make signoff`` was not used, since ``--release``
and ``--record`` can't share a run and the record had already been written by run SO10 on the cached build
of the same commit. The clone was then moved to commit 9ffad4a, which holds SO10's ``runs/signoff.csv``,
and ``signoff run signoff/yardang_lsc.toml -j 8 --release`` judged the build (REL2), beside ``make -k
handoff checks`` (the rest of ``make signoff``) at 4 threads.

The empty-folder build's files are byte for byte those of the cached build that SO10 judged:
``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_1_global_route.odb``, ``5_route.odb``, ``5_3_vt.odb``
and its list of 85 swaps, ``6_final.odb``, ``6_final.v`` and ``6_final.def``; ``5_route.spef`` differs only
in its ``*DATE`` line.

Stage wall times of the empty-folder build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, with the Liberty unpacked
     - 134 s
   * - floorplan, scan swap, power grid
     - 19 s
   * - global placement, scan stitch, detailed placement
     - 537 s
   * - clock tree with the group balance
     - 947 s (beside sign-off run SO10 in another folder)
   * - global route and repair
     - 904 s
   * - detailed route
     - 2,097 s at 10 threads
   * - extraction, threshold-voltage ECO (85 swaps)
     - about 50 s, 507 s
   * - final database
     - 98 s
   * - GDS
     - about 48 s
   * - hand-off views
     - about 243 s
   * - power and IR per workload
     - about 694 s
   * - release sign-off run (REL2)
     - 1,162 s (19 minutes) at 8 threads, beside the project's checks

The make ran from 17:29 to 19:17 (1 h 48 min) to GDS and the hand-off views and reports; the project's
checks then took 749 s and the release run 1,162 s, side by side.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 128 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=95.817 period_ns=0.943 setup_slack_ns=0.001394 hold_slack_ns=0.001722 ...
   SIGNOFF PASS yardang_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +1.4 ps at SS (+108.5 ps at TT, +153.8 ps at FF) and hold +1.7 ps at FF (+6.6 ps at TT, +6.0 ps
at SS in shift), in both modes; the clock-pin slew is 42.0 ps at TT; every port register is within
25.6 ps of the mean at SS against 47.2 ps; static IR drop is 1.71% on ``VSS`` and 1.34% on ``VDD``
against 2.4%; DRC ran on 77 of the 384 windows.

Hand-off views and project checks
---------------------------------

``make -k handoff checks`` in the clone passed every check:

.. code-block:: text

   lef check: 29 passed, 0 failed
   model check: SS: 1414 passed, 0 failed
   model check: TT: 1414 passed, 0 failed
   model check: FF: 1414 passed, 0 failed
   xcheck: pass, 6_final
   scan-check: pass, every chain of 6_final
   vt-check: pass, SLVT 16.5%
   util-check: pass, starting 55.6%, placed 58.6%, aspect 1.501
   chain-check: pass, 40 chains, longest 226 flops
   clock-check: pass, func and shift at SS, TT and FF
   power-ratio: partial load 30.0% of full load, limit 55%
   power-ratio: idle 12.6% of full load, limit 15%
   gate-check: pass, BIST reports the stuck-at cell in macro 5 alone and passes without it on build/yardang_lsc/6_final.v

The clock check's register groups at SS are those of record "Closure", *Eighth pass* (row setup 59.7 ps
the widest). At full load the block draws 22.61 mW at TT with each macro at 3 mW while enabled; the static
drop at 1.25 times that power is 1.07% on ``VDD`` and 1.19% on ``VSS``, against 3%. The views are described
in *Yardang-LSC integration guide*.

What failed or went unchecked
-----------------------------

- ``--release`` and ``--record`` can't share a run, so the release run compared its figures with SO10's
  record, written from the cached build, rather than with a record of its own build. The two builds' files
  are identical, as listed above.
- The cached build's tree stage ran at commit 13c12df, whose ``flow/cts_balance.tcl`` differs from
  98637ee's in its header comment only; its stamp was refreshed by hand. The empty-folder build ran the
  stage from the committed file and wrote the same ``4_cts.odb``.
- Timing closes by +1.4 ps of setup at SS and +1.7 ps of hold at FF, short of the threshold-voltage ECO's
  own margins of 3 and 2 ps, and the row-setup group's skew is 59.7 ps at SS against 60 ps. A change that
  moves the route or the tree can move these by more than that.
- Every other item of record "Closure", *What failed or went unchecked*, stands.
