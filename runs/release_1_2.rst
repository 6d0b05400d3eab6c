Release 1.2 candidate
=====================

The candidate for release 1.2 of Yardang-LSC is the final database of run F11 (run table), built from a
clean checkout of commit 7bb984e with an empty build folder by ``make signoff SIGNOFF_ARGS=--release``
(sign-off run SO13) and recorded on the same build by a whole sign-off run with ``--record`` (run SO14).
It meets every limit of the specification, the block's hold margin and every register group's skew margin
(specification, section "Sign-off margins"), but misses the block's setup margin, +6.1 ps at SS against
+10 ps, and the estimate check, so it is not released: release 1.1 (tag ``release-1.1``, run F8) stays the
signed-off release, and no ``release-1.2`` tag was made. The earlier candidate F9 met the setup margin but
missed the data slew limit. What changed since release 1.1 is in record "Closure", sections *Ninth pass*
and *Tenth pass*.

How it was built
----------------

A clone of the repository at commit 7bb984e, with ``build/`` a link to a new, empty cache folder, ran ``make
signoff SIGNOFF_ARGS=--release`` at 8 threads (10 for detailed routing). A global-route trial (G13t, 6
threads) ran beside it from 14:31 to 15:02, during global placement, the tree and the start of global
route, so those stages' times are longer than the machine alone gives. Before the sign-off step started, the
clone was moved to commit ba404c1, which changes documents, the run table and ``signoff/pending`` only, so
that the sign-off runs read F11's pending rows; no stage input changed. The ``--record`` run SO14 ran in the
same clone at 3 threads beside SO13 and the hand-off and project checks, with its own output folder. Its
``runs/signoff.csv`` is committed.

Synthesis, placement and the tree are byte for byte those of F10 (``1_synth.v``, ``3_place.odb``,
``4_cts.odb``). Stage wall times, from ``reports/stage_times.txt`` and the make log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan swap, power grid
     - 140 s, 8 s, 4 s, 7 s
   * - global placement, scan stitch, detailed placement
     - 445 s, 6 s, 31 s
   * - clock tree (C10), and its mode reports
     - 1,053 s, 42 s
   * - global route and repair (G13), and its mode reports
     - 2,353 s, 54 s
   * - detailed route (R10)
     - 2,904 s at 10 threads
   * - extraction, threshold-voltage ECO (V14, 112 swaps)
     - 52 s, 2,198 s
   * - final database (F11) and its mode reports, GDS
     - 101 s, 49 s, 11 s
   * - hand-off views, power and IR per workload
     - 90 s and the timing models, 577 s (full load 205 s, partial load 181 s, idle 191 s)
   * - sign-off run SO13 (``--release``), beside the hand-off and project checks
     - 1,419 s at 8 threads
   * - the whole ``make signoff``
     - 3 h 29 min, from 14:23 to 17:52 UTC

Verdicts
--------

SO13, the release run of ``make signoff``:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.006115 (at least 0.01)
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 5.3979e+05, recorded as 5.273e+05 (within 1.05e+04)
   SIGNOFF FAIL yardang_lsc (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared F11 with F9's figures, which ``runs/signoff.csv`` held when SO13 started.

SO14, with ``--record``:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.006115 (at least 0.01) [open: setup +6.1 ps at SS on F11 against the block's +10 ps margin ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN yardang_lsc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending reason is shortened above. SO14 read the pending rows of commit ba404c1; the committed rows give the same items with figures read
afterwards (record "Closure", *Tenth pass*). SO14 took 3,050 s at 3 threads.

Setup is +6.1 ps at SS (+131.5 ps at TT, +182.9 ps at FF), from ``u_pixel_stream.beat_row_sel`` to
``u_lane1.diff13[15]_reg``, and hold +6.0 ps at FF (+12.2 ps at TT, +16.2 ps at SS), in both modes. No pin
is over a slew or capacitance limit. Static IR drop is 1.74% on ``VSS`` and 1.34% on ``VDD`` against 2.4%,
power at full load is 96.107 mW (22.90 mW in the hand-off report), the final database holds 80,073 logic
cells at 59.3% utilization with 16.0% of them SLVT, and DRC and LVS pass.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (F8)
     - F11
   * - setup at SS, hold at FF
     - +1.4 ps, +1.7 ps
     - +6.1 ps, +6.0 ps
   * - widest register group at SS
     - row setup 59.7 ps
     - free-running 53.6 ps, row setup 52.4 ps
   * - partial-load and idle power against full load
     - 30.0%, 12.6%
     - 30.1%, 12.6%
   * - SLVT share
     - 16.5%
     - 16.0%
   * - static IR drop, sign-off
     - VSS 1.71%, VDD 1.34%
     - VSS 1.74%, VDD 1.34%
   * - logic cells, utilization
     - 77,838, 58.6%
     - 80,073, 59.3%
   * - wire length (sign-off)
     - not in this record
     - 539,790 um

Three figures moved the wrong way: the partial-load ratio by 0.1 points, the ``VSS`` drop by 0.03 points
(worst at the clock buffer ``clkbuf_3_5__f__052592_``, as on F10), and the cell count by 2,235 cells: 1,358
from F8 to F9 (the ninth pass's hold repair to 15 ps and 38 ps tree windows), 57 to F10 and 820 to F11,
where global route added 825 fanout buffers for its 32-load limit. Each stays within its limit.

What failed or went unchecked
-----------------------------

- The block's setup margin: +6.1 ps at SS against +10 ps, a row of ``signoff/pending``. Extraction took
  59.3 ps from global route at the worst endpoint, and the threshold-voltage ECO stopped where further SLVT
  swaps in the free-running registers' delay chain would take that group past its skew margin (record
  "Closure", *Tenth pass*).
- The estimate check fails: 20 of the 20 worst endpoints are more than 10 ps from global route, worst
  66.8 ps. It is a row of ``signoff/pending``. Every other project and hand-off check passes: the clock
  check (every group 5 ps inside its budget at SS, TT and FF in both modes, worst tree pin 54.6 ps at TT),
  the four-state and scan checks, the Vt, utilization and chain checks, the power ratios, the gate check
  with its planted BIST fault, the abstract check and the model check at SS, TT and FF.
- The drop maps in ``doc/figures`` stay those of release 1.1 (run F8, REL2); ``make signoff`` drew F11's in
  the build's clone, and they were not committed, since F11 is not released.
- The integration guide describes release 1.1 and was not changed.
