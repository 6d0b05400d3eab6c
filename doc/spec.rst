Yardang-LSC specification
=========================

Yardang-LSC corrects lens shading in the raw Bayer pixel stream of one sensor path of an 8K camera
processor. It multiplies every pixel by a gain that depends on the pixel's place on the sensor and on
the lens's zoom, focus and iris. The gains come from calibration grids in DRAM. A grid holds 17 x 13
nodes, and the lens lattice holds up to 32 x 16 x 8 grids.

The gain is interpolated in three stages. A blend engine mixes the eight grids around the current lens
position into one working grid. A row-setup unit interpolates the working grid vertically for each image
line with a Catmull-Rom cubic. Two pixel lanes interpolate that line horizontally with the same cubic,
multiply, round and clip. The block takes two pixels a clock at 1.06 GHz, which carries 8K 60p raw with
6% to spare.

The block is one flat level, ``yardang_lsc``, built in ASAP7 with fourteen ``fakeram_256x64`` macros and
about 71,000 standard cells at synthesis (run S1 of the run table), against a first estimate of 50,000.
Twelve macros are corner banks that hold fetched grids. Two are working banks that hold blended grids.
The ports and registers are specified in *Yardang-LSC interface*, and the
review of this plan is kept in *Yardang-LSC design review*. Every figure marked as an estimate is
replaced by a measured one once the first synthesis and layout exist.


Data formats and rounding
-------------------------

Every rounding step below is exact. The reference model and the testbench compute the same bits, so one
wrong bit at the output is a failure.

Calibration grids
~~~~~~~~~~~~~~~~~

A grid holds 221 nodes in row-major order from the top-left node. Node n = 17 x row + col, with row 0 to
12 and col 0 to 16. A node is one 64-bit word of four unsigned 4.12 gains. Gain k occupies bits 16k+15 to
16k and belongs to Bayer site k of the 2 x 2 cell, where k = 2 x (y mod 2) + (x mod 2) for pixel column x
and line y. The colour order of the sensor therefore never reaches the hardware.

Grid (z, f, i) has the 12-bit index g = (z x 16 + f) x 8 + i and lies in DRAM at
``GRID_BASE + g x 2048``. The low 11 bits of ``GRID_BASE`` read as zero, so each grid lies inside one
2 KiB block and no burst crosses a 4 KiB boundary. A grid is fetched as one burst of 111 beats of 128
bits. Beat b carries node 2b in bits 63 to 0 and node 2b+1 in bits 127 to 64. The upper half of beat 110
is ignored. A grid occupies 1,768 bytes and the whole lattice 8 MiB.

In a bank, node n lies at word address n. Words 221 to 255 carry no function.

Weights of the cubic
~~~~~~~~~~~~~~~~~~~~

Both cubics use a table of 64 phases of the Catmull-Rom weights. For phase p from 0 to 63 the four
weights are signed 14-bit numbers, and division rounds down:

.. code-block:: text

   N0 = -p^3 + 128 p^2 - 4096 p
   N2 = -3 p^3 + 256 p^2 + 4096 p
   N3 = p^3 - 64 p^2
   W0 = floor((N0 + 64) / 128)
   W2 = floor((N2 + 64) / 128)
   W3 = floor((N3 + 64) / 128)
   W1 = 4096 - W0 - W2 - W3

These are 4096 times the weights at t = p / 64, rounded half up. W1 makes the four sum to exactly 4096.
Phase 0 gives 0, 4096, 0 and 0.

Cubic of four taps
~~~~~~~~~~~~~~~~~~

The cubic of four unsigned 16-bit taps g0 to g3 at phase p is

.. code-block:: text

   S     = W0 g0 + W1 g1 + W2 g2 + W3 g3                  (signed, fits 32 bits)
   cubic = min(65535, max(0, (S + 2048) >> 12))            (arithmetic shift, rounds down)

A Catmull-Rom cubic overshoots at steep steps of the grid. The clamp keeps the result in 16 bits, both
before the flop row and before the gain multiply.

Positions along an axis
~~~~~~~~~~~~~~~~~~~~~~~

A position along an axis of N cells (N = 16 across, N = 12 down) comes from an index u and a step STEP in
cells per index, unsigned 0.20. The index is the pixel column x with ``HSTEP``, or the line y with
``VSTEP``.

.. code-block:: text

   q = u x STEP
   c = q >> 20
   if c >= N:  c = N, t = 0
   else:       t = (q >> 8) & 0xFFF
   p = t >> 6

The taps are nodes c-1, c, c+1 and c+2, each clamped to the range 0 to N. The hardware may saturate its
accumulator at any value of N << 20 or more, since that gives the same c and t.

Lens tracker
~~~~~~~~~~~~

Each axis has n programmed breakpoints bp[0] to bp[n-1], strictly rising, with n at least 1. For a
16-bit position pos the tracker finds:

.. code-block:: text

   if pos < bp[0]:         lo = 0,   hi = 0,   t = 0
   elif pos >= bp[n-1]:    lo = n-1, hi = n-1, t = 0
   else:                   i  = largest k with bp[k] <= pos
                           lo = i,   hi = i+1
                           t  = ((pos - bp[i]) << 12) // (bp[i+1] - bp[i])
   a(lo) = 4096 - t
   a(hi) = t

The fraction t lies in 0 to 4095, an unsigned 0.12 number. The complement a(lo) is unsigned 1.12, so a
weight of exactly 1.0 is held, as a clamped or single-breakpoint axis needs. When lo equals hi, the hi
corner has weight 0.

Corner c, from 0 to 7, takes the hi index of the zoom axis when bit 2 of c is set, of the focus axis when
bit 1 is set, and of the iris axis when bit 0 is set. It uses grid g = (z x 16 + f) x 8 + i of those
indices and has the weight

.. code-block:: text

   w_c = (((a_z x a_f + 2048) >> 12) x a_i + 2048) >> 12          (13 bits, 0 to 4096)

where a_z, a_f and a_i are the a() of the chosen side on each axis.

Blend
~~~~~

For node n and channel k, with G_c the grid of corner c:

.. code-block:: text

   B    = sum over c = 0..7 of w_c x G_c[n][k]
   gain = min(65535, (B + 2048) >> 12)

Rounding can make the eight weights sum to slightly more than 4096, which the clip absorbs.

Row setup and pixel lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Row setup for line y takes the vertical position of y (N = 12, ``VSTEP``), which gives the grid row r and
the phase pv. For each column col from 0 to 16 and each lane L of 0 and 1, with channel
k = 2 x (y mod 2) + L and G the working grid:

.. code-block:: text

   R[col][L] = cubic(G[r-1][col][k], G[r][col][k], G[r+1][col][k], G[r+2][col][k], pv)

The grid rows are clamped to 0 to 12. The 34 values R[col][L] form the flop row of line y.

Beat b of a line carries pixel x = 2b in lane 0 and pixel x = 2b + 1 in lane 1. Lane L takes the
horizontal position of x (N = 16, ``HSTEP``), which gives the column c and the phase ph:

.. code-block:: text

   H   = cubic(R[c-1][L], R[c][L], R[c+1][L], R[c+2][L], ph)        (columns clamped to 0..16)
   out = min(65535, (pixel x H + 2048) >> 12)

Under unity gain, out = pixel.


Units
-----

Each unit is one module in its own file. SRAMs, clock gates and synchronizers are reached only through
their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Unit
     - Module
     - Clock
     - Job
   * - APB registers
     - ``lsc_apb_regs``
     - ``pclk`` and free ``clk``
     - APB4 slave, toggle handshake into the core domain, register file with shadow and working copies,
       status and error capture
   * - lens capture
     - ``lsc_lens_capture``
     - free ``clk``
     - holds the last lens report and flags a new one
   * - lens tracker
     - ``lsc_lens_tracker``
     - tracker gate
     - breakpoint search on each axis, fractions by serial division, eight corner weights
   * - prefetcher
     - ``lsc_prefetch``
     - prefetch gate
     - bank table of twelve entries, AXI4 read master, writes fetched nodes into corner banks
   * - blend engine
     - ``lsc_blend``
     - blend gate
     - 12-to-8 bank select, blend input register, trilinear datapath, writes the standby working bank
   * - row setup
     - ``lsc_row_setup``
     - row gate
     - vertical cubic of a line into one of the four flop rows
   * - pixel stream
     - ``lsc_pixel_stream``
     - free ``clk``
     - input register, position counters, ready credit, working-bank state, row-setup requests
   * - pixel lanes
     - ``lsc_pixel_lane`` (two)
     - lane gate
     - horizontal cubic, gain multiply, round and clip
   * - pixel output
     - ``lsc_pixel_output``
     - lane gate
     - output register, skid buffer, frame and line markers
   * - memory BIST
     - ``lsc_mbist``
     - mbist gate
     - March C- on all fourteen macros
   * - top and wrappers
     - ``yardang_lsc``, ``lsc_sram_256x64``, ``lsc_clock_gate``, ``lsc_sync``, ``lsc_reset_sync``
     - free ``clk``, ``pclk``
     - clock gates and their enable registers, reset and handshake synchronizers, macro wrappers with
       the BIST multiplexers, constant AXI outputs

``BLEND_CHANNELS`` (1 or 2, default 1) is the only parameter of ``yardang_lsc``. It sets how many of the
four channels of a node the blend datapath forms in one cycle. Two channels halve the re-blend time. The
value was chosen after the first synthesis as the one whose cell count comes nearest the estimate of
50,000. One channel measures 71,087 cells (run S1), and a trial synthesis of the blend alone gave about
9,400 more at two channels, so ``BLEND_CHANNELS`` stays at 1. The planned size is therefore that of one
channel, about 71,000 cells, and the sizes and margins under Derived sizes and margins follow it. No unit
is padded or cut to reach a size.

A signal from one unit into a gated unit is a level or a toggle that stays until it is acknowledged. It
is never a one-cycle pulse, because the receiving unit's clock may be off in that cycle. Pulses from a
gated unit into a free-clock unit are allowed.


Memories and their users
------------------------

All fourteen macros are ``fakeram_256x64``. A macro measures 16.72 x 42.0 um and has its pins on the west
edge on M4, with obstructions on M1 to M4. Its Liberty view is typical only (0.7 V, 25 C). It gives
218 ps from clock to read data at every load, 50 ps of setup and 50 ps of hold at every input, and no
power. Each macro sits behind ``lsc_sram_256x64``, which also holds the BIST input multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - Macros
     - Written by
     - Read by
     - Words used
   * - corner banks 0 to 11
     - prefetcher, one node a cycle, two nodes from each AXI beat
     - blend engine, eight banks at one address
     - 221
   * - working banks 0 and 1
     - blend engine, the standby bank only
     - row setup, the active bank for next-line jobs and the standby bank for its line-0 job
     - 221
   * - all fourteen
     - memory BIST while it runs
     - memory BIST while it runs
     - 256

The rules below keep each macro to one user at a time:

* ``ce_in`` is high only in a cycle that reads or writes. A macro's output is not defined after a cycle
  without ``ce_in``, so every read is captured at the next clock edge.
* The prefetcher writes only a corner bank that the bank table marks busy. A busy bank is never pinned,
  because a blend starts only on valid banks.
* The blend reads only the banks it pinned at its start. A pinned bank is never reallocated or written.
* The blend writes only the standby working bank, and starts only while that bank holds no finished grid
  and no line-0 job reads it.
* Row setup reads the active working bank for a next-line job. It reads the standby bank only for a
  line-0 job, after a blend has finished there and before the next blend may start there.
* BIST owns all fourteen macros while it runs. No other unit makes a macro request then.

Each corner bank has a valid flag in the bank table, and each working bank has valid, finished and
line-0 flags in the pixel stream. Reset and the end of a BIST run clear every flag. A commit clears the
corner-bank flags and the standby working bank's flags, and keeps the active working bank.


Operation
---------

Bringing the block up
~~~~~~~~~~~~~~~~~~~~~

After reset every bank is invalid and ``CTRL.ENABLE`` is 0. Pixels already pass through at unity gain
with the normal latency of nine cycles. To start correction, you write ``GRID_BASE``, ``HSTEP``,
``VSTEP``, ``HEIGHT``, the breakpoint counts and the breakpoints, set ``CTRL.ENABLE`` and write
``COMMIT``. The tracker waits for the first lens report. It then places the position in the lattice, the
prefetcher fetches the eight corner grids, and the blend engine blends them into the standby working
bank. Row setup prepares line 0 of the new grid. The grid becomes active with the next start-of-frame
beat that the block accepts, and that frame is the first one corrected.

From then on every new lens position that moves the result leads to a fetch of the missing corners, a new
blend into the standby bank and a swap at a later frame start. A parked lens costs no fetch and no blend.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration field (``CTRL.ENABLE``, ``GRID_BASE``, ``HSTEP``, ``VSTEP``, ``HEIGHT``, the
breakpoint counts and the breakpoints) has a shadow copy and a working copy. You write and read the
shadow. The units use only the working copies. A commit copies every shadow into its working copy in one
cycle, so a frame never uses a partial update.

A commit that you request with ``COMMIT`` is applied in the first cycle in which no frame is in progress.
A commit requested between frames is applied at once, and one requested during a frame is applied when
that frame ends. If a start-of-frame beat is accepted before the frame has ended, the commit is applied on
that edge and applies to the whole frame that this beat starts, the beat included. A frame is in progress
(``STATUS.11``) from the edge that accepts a start-of-frame beat to the edge after the end-of-line beat of
line ``HEIGHT`` - 1 is accepted, counted with the working ``HEIGHT``. A ``HEIGHT`` of 0 counts as 1.

Before it copies, the commit checks the shadow values. Each breakpoint count must lie in its range (zoom 1
to 32, focus 1 to 16, iris 1 to 8), and the breakpoints below each count must rise strictly. A commit
that fails the check copies nothing, sets ``STATUS.1`` and is no longer pending.

The order of each neighbouring pair of breakpoints is kept in a register, computed one cycle ahead from
the values that the shadow registers take at the end of each cycle, so the check always equals the check
of the shadow values as they stand, including a shadow written in the cycle before the commit (see RTL
freeze).

An applied commit has these effects:

* The tracker computes again from the held lens position and publishes its result, even an unchanged
  one, so that a new blend follows.
* The prefetcher clears every corner-bank flag and tag. A burst in flight becomes stale. Its remaining
  beats are accepted and discarded, and its bank stays busy until the last beat and is then free and
  invalid.
* Until the tracker publishes again, the prefetcher may fetch corners of the previous result. No blend
  starts on them, because the tracker publishes before any burst can end.
* A running blend stops at once and never reports completion.
* The standby working bank loses its valid, finished and line-0 flags. A line-0 job for it is dropped.
* The active working bank and its line-0 row stay valid and in use until a swap replaces them.

Keeping the active bank means that the frames after a commit are still corrected, with the grid blended
under the previous configuration, until the first grid of the new configuration swaps in.

Lens tracking
~~~~~~~~~~~~~

The lens capture register runs on the free clock. It takes the three axis positions in every cycle in
which ``lens_valid`` is high, so a one-cycle report is never lost, even while the tracker's clock is off.
A newer report overwrites an older one that the tracker has not taken yet.

The tracker takes the held position and clears the new-position flag in the same cycle, unless another
report arrives in that cycle. It searches the breakpoints of each axis, divides for the three fractions
and forms the eight corner weights by the formulas above. It then publishes the six lattice indices, the
eight weights and the axis and direction of the last move of a lo index. The first result after reset
is compared with lo indices of 0. The computation takes 53 to 85 cycles. The tracker latches the position
in one cycle, searches in 2 up to the largest breakpoint count plus 2 (34 with 32 zoom breakpoints),
divides in 13, forms the weights in 36 and publishes in one. It publishes only after a position has been
captured since reset.

Prefetch and the bank table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank table has twelve entries, one for each corner bank. Each holds a valid flag, a busy flag, a
stale flag, the 12-bit grid index and an age for least-recently-used allocation.

On each published result the prefetcher looks up the grids of the eight corners. A lookup hits an entry
that is valid or busy with the same grid index. A grid that serves two corners, on a clamped axis or an
axis with one breakpoint, is held once and selected twice. Each miss gets a bank. The bank is the least
recently used one among those that are not pinned by a blend, not busy, and not holding a corner of the
current result. A busy bank is never reallocated.

At most one burst is outstanding. Each burst reads one grid at ``GRID_BASE + g x 2048`` with 111 beats.
Each beat is written into the bank as two nodes on two cycles, and the last beat as one node.
``m_axi_rready`` is high while the beat buffer is free. The bank becomes valid after the last beat. The
prefetcher sends no read while the working ``CTRL.ENABLE`` is 0 or BIST runs.

When the eight corners are valid and the last move had an axis, the prefetcher fetches ahead. It fills
banks with up to four grids of the neighbouring cell along that axis, in the direction of the move, while
the neighbouring index lies within the axis's count. The same allocation rule applies, so fetching ahead
never takes a pinned bank, a busy bank or a corner of the current result. Misses of the current result
always go first.

A burst with an error response on any beat leaves its bank invalid. The block records the burst's address
and the response of its first erroring beat in ``ERR_ADDR`` and ``ERR_INFO`` and sets ``STATUS.10``,
unless an earlier error is still recorded. The first error stays until you clear it. The grid is not
fetched again until the lens moves to another cell or a commit is applied. Its corners stay missing, so no
blend starts, and the frames keep the active grid.

A commit gives every burst an epoch. Beats of a burst that a commit made stale are drained and discarded,
and never mark their bank valid.

Blend
~~~~~

A blend starts when all of these hold:

* the tracker has published a result since reset, and all eight of its corners are valid,
* the corner indices and weights differ from those latched by the last blend that started, or a commit
  forced a new result,
* the standby working bank holds no finished grid waiting for a swap, and no line-0 job reads it,
* BIST is not running, and no blend is running.

At its start the blend latches the weights, the corner indices, the bank of each corner, the standby bank
number and the commit epoch. The eight banks are pinned until the blend ends. A lens report that arrives
later changes nothing in this blend. A commit or the end of a BIST run clears the latched copy, so the
next blend always runs.

The blend reads one node from eight banks at one address. The macros read at one clock edge, and the
blend input register captures the selected 512 bits at the next, so the 12-to-8 select and its wires must
fit in one cycle. The datapath then forms ``BLEND_CHANNELS`` channels a cycle as the
weighted sum of eight gains, rounded and clipped. A new node is read every 4 / ``BLEND_CHANNELS``
cycles. The four channels of a node form one 64-bit word, which is written into the standby bank at the
node's address.

A full re-blend takes 884 / ``BLEND_CHANNELS`` cycles plus the pipeline, counted from the first
corner-bank read to the last working-bank write, both included. The limit is 924 cycles. When the last
word is written, the blend reports completion and ``REBLEND_CYCLES`` takes the count.

Working banks and flop rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One working bank is active and the other is standby. The active bank serves the frame in progress. The
standby bank receives the next blend. Each bank has three flags:

* valid, set when a blend finishes in it,
* finished, set when a blend finishes in it and cleared when it becomes active,
* line-0 ready, set when its line-0 row is complete.

A blend that starts in the standby bank clears that bank's three flags.

Four flop rows of 17 columns x 2 lanes x 16 bits, 2,176 flops in all, hold the vertical results:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row
     - Written for
     - Read by the lanes for
   * - line-0 row of bank 0
     - line 0 of the grid in working bank 0
     - line 0 while bank 0 is active
   * - line-0 row of bank 1
     - line 0 of the grid in working bank 1
     - line 0 while bank 1 is active
   * - row A
     - every odd line, from the active bank
     - lines 1, 3, 5 and on
   * - row B
     - every even line from 2 on, from the active bank
     - lines 2, 4, 6 and on

When a blend finishes in the standby bank, row setup prepares that bank's line-0 row. A finished grid
therefore always has its line 0 ready before it can become active, and any start of frame finds line 0
set up without a stall.

The swap is decided on the start-of-frame beat that the block accepts. If the standby bank is then
finished and line-0 ready, it becomes active from that beat on, so the whole frame uses one grid. If not,
the frame keeps the active bank. A blend still running at an accepted start-of-frame beat is counted in
``LATE_BLENDS``. A blend counts as running from its start up to and including the cycle in which it
reports completion. A grid that finished but whose line-0 row is not complete at that beat is not counted
as late. It swaps at the next frame start.

The lanes apply unity gain at the same latency while the working ``CTRL.ENABLE`` is 0, while the active
bank is not valid or not line-0 ready, and before the first start-of-frame beat after reset.

Row setup
~~~~~~~~~

The pixel stream asks for two kinds of job:

* A next-line job for line y + 1, requested at the first beat of line y, reads the active bank and writes
  row A (y + 1 odd) or row B (y + 1 even). The first beat of a frame requests line 1.
* A line-0 job, requested when the standby bank is finished and not line-0 ready, reads the standby bank
  and writes its line-0 row.

A line-0 job goes first when both are waiting, so a stream of short lines or frames cannot hold it back. A
running job is never stopped, except a line-0 job that a commit drops and a next-line job of a frame that
a start-of-frame beat ends. A job reads the four grid rows r-1 to r+2 of each of the 17 columns, 68 words,
and writes the two 16-bit results of each column into the row. A next-line job writes its last row entry
at most 78 cycles after the beat that asked for it was accepted, and a line-0 job takes as long from its
start (see Derived sizes and margins).

After an accepted end-of-line beat, ``pix_in_ready`` stays low until the row of the next line is complete.
At full rate a line of 160 pixels (80 beats) or more therefore never stalls, unless a line-0 job was
running or waiting when the line began. In that case the next-line job may wait up to 78 cycles more, and
a line needs 320 pixels to hide both. Shorter lines stall after their end-of-line beat.

Pixel lanes
~~~~~~~~~~~

Each lane processes one pixel a cycle. The column index and phase of each beat come from a counter in the
pixel stream, so they are known when the beat enters the input register. A start-of-frame beat is at
x = 0, y = 0 whatever the counters hold. After an end-of-line beat the next beat is at x = 0 of the next
line.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Register loads at
     - Work
   * - S0
     - E0
     - input register in the pixel stream, with both pixels, markers, column and phase of both lanes
   * - S1
     - E1
     - select four taps from the row that the line uses, look up four weights
   * - S2
     - E2
     - tap products, first half
   * - S3
     - E3
     - tap products, second half
   * - S4
     - E4
     - sum, round and clamp to the gain H
   * - S5
     - E5
     - pixel times gain, first half
   * - S6
     - E6
     - pixel times gain, second half
   * - S7
     - E7
     - round and clip, or pass the pixel under unity gain
   * - S8
     - E8
     - output register in the pixel output

A beat accepted at clock edge E0 is in the output register after E8 and is presented with
``pix_out_valid`` high at edge E9. The latency is therefore nine cycles for a beat that meets no
back-pressure, against the bound of ten. The markers travel with the data. The pipeline never stalls, and
every stage register loads only when its valid bit is set.

Output skid buffer and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel stream counts the beats in flight. A beat is in flight from its acceptance at the input to its
transfer at the output. The output register and a 9-entry skid buffer behind it hold up to 10 beats, so
every beat in the pipeline finds room when ``pix_out_ready`` is low.

``pix_in_ready`` is a register. Its next value is high when all of these hold:

* fewer than 10 beats will be in flight after the current edge,
* after an accepted end-of-line beat, the row of the next line is complete,
* BIST is not running,
* the core's ports are open (see Clocks, resets and modes).

With an always-ready sink, nine beats are in flight, so the credit never limits the rate. The credit
must not be larger. A beat accepted with at most nine beats ahead of it, behind a backlog left by
back-pressure, still leaves nine cycles after its acceptance once the sink stays ready, because the nine
beats ahead leave one an edge before it reaches the output register. A tenth beat ahead would add a cycle
to its latency and break the fixed latency.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` starts a run if the working ``CTRL.ENABLE`` is 0, the prefetcher,
blend engine and row setup are idle, no frame is in progress and the lanes are empty. Otherwise the start
is refused and ``STATUS.9`` is set. A start while a run is in progress is ignored.

A run applies March C- to all fourteen macros in parallel: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0). It runs once with a data background of all zeros and once with all
ones, over all 256 words, in about 5,130 cycles (estimate). Each macro's result goes to ``BIST_RESULT``,
and ``STATUS.8`` shows a pass. At the end of the run every valid flag of every bank is cleared, and the
latched copy in the blend engine too. Frames then pass at unity gain. To correct again, you commit with
``CTRL.ENABLE`` set.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Clock
     - Drives
     - Functional mode
     - Shift mode
   * - ``clk``
     - everything but the APB side of the register file
     - 0.943 ns (1.06 GHz)
     - 10 ns
   * - ``pclk``
     - the APB side of the register file
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift``
mode both are 1 and both clocks run at 100 MHz.

The only crossing between the clocks is the APB handshake. The APB side flips a request toggle and the
core side answers with an acknowledge toggle, each through a two-flop ``lsc_sync``. Address, write data,
direction and read data are held stable while a toggle crosses. Each side also receives the other's
reset state through a two-flop synchronizer. Paths between the clocks carry a maximum delay of one core
period (0.943 ns), which keeps held data and toggles within one core cycle of each other.

Reset structure
~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes through its own
``lsc_reset_sync``, two flops without an asynchronous clear, so both assertion and release are
synchronized to the domain's clock. A third register follows it (``core_run`` on ``clk``, ``apb_run`` on
``pclk``). The logic reset is the inverse of that register and acts synchronously. Every other register
either takes this reset or has none. Datapath registers that carry a valid bit need no reset.

The core's port enable is the AND of the synchronizer output and ``core_run``. It falls one edge before
the logic enters reset and rises on the edge on which the logic leaves it. ``pix_in_ready``,
``pix_out_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are each the AND of their register and this
enable. ``apb_pready`` is the AND of its logic and ``apb_run``. A handshake output therefore changes only
at a clock edge of its own domain, and no port completes a transfer while the logic behind it is in
reset. ``lens_valid`` is ignored while the core is in reset. Every clock gate's enable register is forced
to 1 while its domain is in reset, so that gated units see the reset.

For ``rst_n`` falling between clk edges N and N+1:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Effect
   * - N+1
     - first synchronizer flop low
   * - N+2
     - synchronizer output low, the core's ports close
   * - N+3
     - ``core_run`` low, the logic reset is high
   * - N+4
     - free-clock registers reset, clock gate enables forced on
   * - N+5
     - gated units reset

Release mirrors this. Counting from the first edge after ``rst_n`` rises, the logic, the ports and
``pix_in_ready`` come out of reset on the third edge, and the first beat can transfer on the fourth.
``pix_in_ready`` is high from that edge, because its register is held at 1 in reset. ``presetn`` follows
the same edges on ``pclk``.

``test_mode`` bypasses both synchronizers, so that the reset ports act directly during test. The four
synchronizer flops are the only registers outside the scan chains.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of the core domain alone returns every core register to its reset value. That includes the
register file, all shadow and working copies, the status, every bank flag and both pipelines. Beats in
flight are dropped, and a burst in flight is abandoned. The AXI interconnect port must share ``rst_n``,
so that no read data of an abandoned burst arrives after the reset. While the core is in reset its
acknowledge toggle follows the synchronized request toggle, so a request that was in flight is dropped
and no request is left over at release.

The APB side keeps running. It learns of the core's reset through its synchronizer and then ends every
access at once with ``apb_pslverr`` and no effect. An access that was waiting for the core when the reset
began still ends. Its write took effect only if the core performed it before its reset, and the core's
reset then overwrites it in any case.

APB reset alone
~~~~~~~~~~~~~~~

A reset of the APB domain alone resets only the APB side of the register file. The core keeps every
register, keeps processing frames and keeps its configuration. While the APB side is in reset,
``apb_pready`` is low, and its request toggle follows the synchronized acknowledge toggle, so no request
appears at release. The core ignores requests while it sees the APB side in reset. The address, data and
direction hold registers are not reset, so a request that the core performs as the APB side enters reset
uses that transfer's own address and data. Such a write either takes effect once or not at all.

Both resets
~~~~~~~~~~~

With both domains in reset, each toggle would copy the other's and the pair could circulate without
settling. The APB side therefore loads 0 into its request toggle while it sees the core in reset, and the
core copies that 0. Both toggles settle at 0, and at release in either order no request appears. The
block then stands as after power-up.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 64 ``clk`` cycles. It must clear the core's registers and the APB
handshake:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``clk`` cycles
     - Sum
   * - synchronizer and ``core_run``, logic reset high
     - 3
     - 3
   * - gate enables forced on, gated units and pipeline valid bits reset
     - 2
     - 5
   * - APB side sees the core's reset through its synchronizer (3 ``pclk`` edges, 30 ns)
     - 32
     - 37
   * - core copies a request flipped just before that into its acknowledge
     - 3
     - 40
   * - margin for the ``pclk`` phase and the interconnect's own reset
     - 24
     - 64

``presetn`` must stay low for at least 8 ``pclk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``pclk`` cycles
     - Sum
   * - synchronizer and ``apb_run``, APB logic reset high
     - 3
     - 3
   * - a request flipped just before is performed by the core, whose acknowledge returns through the
       synchronizer
     - 3
     - 6
   * - APB side copies it into its request toggle
     - 1
     - 7
   * - margin
     - 1
     - 8

When both resets are asserted together, the toggles settle at 0 within about 5 ``pclk`` cycles, which
both minimum lengths cover. The pixel pipeline and the skid buffer need no extra time, because their valid
bits reset with the logic.


Clock gating
------------

Clock gating has two levels. Each gated unit and each macro group has an ``lsc_clock_gate`` near the
clock root. Below the unit gates, synthesis inserts register-level gates from the enables of the
registers, which are written as loads with a condition and carry the valid bit of their data.

Every gate has an enable register on the free clock beside it, loaded with the gate's wake signal OR the
logic reset. A wake that is high in the cycle before edge N opens the gate for edge N+1. A unit's wake is
high whenever the unit must be clocked at the next edge: while it is busy, while it holds a macro request
register at 1 (so that ``ce_in`` and ``we_in`` return to 0 before its gate closes), while a macro read is
in flight, and while an input asks for work (a level, or a toggle that differs from its copy).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Gate
     - Clocks
     - Open while
   * - tracker
     - lens tracker
     - a new position waits, a computation runs, or a commit has not been taken
   * - prefetch
     - prefetcher
     - a lookup runs, a burst is outstanding, a write request is held, a new result, commit or BIST
       clear has not been taken, or a fetch ahead is due
   * - blend
     - blend engine
     - a blend runs or its start conditions hold, or a commit has not been taken
   * - row
     - row setup and the four flop rows
     - a job is requested or runs, or a commit has not been taken
   * - lane
     - both lanes and the pixel output
     - a beat is accepted or any beat is in flight
   * - mbist
     - memory BIST
     - a start toggle waits or a run is in progress
   * - corner
     - the twelve corner banks
     - the prefetch, blend or mbist wake is high
   * - working
     - the two working banks
     - the blend, row or mbist wake is high

These parts stay on the free clock: the core side of the register file, the lens capture register, the
pixel stream, the gate enable registers and all synchronizers. Their registers still load only with
enables, so most of them sit behind register-level gates. In idle every unit gate and macro-group gate is
off.

Every clock gate, whether unit, macro-group or register-level, is an ``ICGx1_ASAP7_75t_L`` or a larger
ICG whose test enable is ``scan_en``. The ICG latches its enable while the clock is low and passes the
next rising edge.

Skew budget
~~~~~~~~~~~

The clock pins fall into groups by the gate near the root that they sit behind, and each group has a skew
budget. A group's skew is the spread of its clock arrivals, each taken midway between the early and the
late arrival. The budgets are set at SS, where delays are longest, and hold at every corner. You measure
them with ``make clock-check``, which reports every group at SS, TT and FF in both modes, each with its
margin, and fails where a group comes within 5 ps of its budget (see Sign-off margins).

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Group
     - Budget
     - Reason
   * - free-running registers, behind no unit or macro-group gate (those behind register-level gates
       included)
     - 60 ps
     - setup of the register-level gate enables, and one delay cell for each short path at FF
   * - registers behind each unit gate (``u_cg_tracker``, ``u_cg_prefetch``, ``u_cg_blend``,
       ``u_cg_row``, ``u_cg_lane``, ``u_cg_mbist``)
     - 60 ps
     - as for the free-running registers
   * - ``pclk`` registers
     - 60 ps
     - hold only, since the 10 ns period leaves ample setup
   * - macros behind each macro-group gate (``u_cg_corner``, ``u_cg_working``)
     - 30 ps
     - half of the 60 ps of skew that the same-cycle bank read allows
   * - registers on port paths, behind a gate or on the free clock
     - 47 ps from the mean arrival, 500 ps in shift mode
     - 5% of the period, sign-off's limit for port registers

The register budget follows from setup and hold. The figures below were measured on run F1's final
database at SS unless another corner is named.

A path inside a group loses at most the group's skew to setup. The enable of a register-level gate loses
more, because the gate takes its clock ahead of its own registers, and the register that launches the
enable may arrive up to the group's skew after them. An enable has 943 - 30 (setup uncertainty) - 40 (ICG
setup) = 873 ps for that lead, the skew and its logic from the launching clock pin. Of the enables
launched by registers, nineteen in twenty need at most 664 ps of logic, and a gate leads its registers by
up to 144 ps (78 ps is the median), which leaves 65 ps for skew. In the first pass the gates led the
registers that launch their enables by about 215 ps, and those enables were the worst setup paths.

For hold, a direct scan link from QN to SI at FF has 28.5 ps from clock to output against 4.4 ps of hold
and 8 ps of uncertainty, so it tolerates 16 ps of skew for free. Skew at FF is 0.57 to 0.79 of skew at SS
in the register groups of run F1, so 60 ps at SS is at most 47 ps at FF. A short path across such a group
then needs one ``HB4xp67_ASAP7_75t_L``, which gives 31 ps at FF in 0.10 um2, and every further 31 ps at FF
adds another cell on each such path. Near the repair margin about 350 hold endpoints lie in each ps of
slack at FF, so a ps of skew at FF that reaches them all costs about eleven delay cells, 1.1 um2
(estimate). The final database already holds 5,501 of these cells (561 um2).

The same-cycle bank read allows 60 ps of skew between a corner bank and the blend input register. The
macro-group gates are hung where their macros meet the mean register arrival, so half of that goes to the
spread of the group and half to its offset from the capture register. A late macro also costs hold delay
at its 74 inputs, which need 58 ps after the skew.

The SDC sets no clock-path transition limit, so the check holds every pin of the clock tree to
sign-off's clock-pin limit of 60 ps at TT and reports the worst slew at SS and FF. If the SDC sets such a
limit, the check applies it at every corner and mode instead.

On run F1's final database, with its own parasitics, the groups measure:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - free-running registers
     - 2,348
     - 94.5
     - 70.2
     - 56.8
   * - registers behind ``u_cg_tracker``
     - 667
     - 113.6
     - 97.0
     - 87.5
   * - registers behind ``u_cg_prefetch``
     - 483
     - 35.0
     - 25.1
     - 20.1
   * - registers behind ``u_cg_blend``
     - 1,372
     - 71.9
     - 57.8
     - 49.0
   * - registers behind ``u_cg_row``
     - 2,583
     - 57.3
     - 47.0
     - 42.1
   * - registers behind ``u_cg_lane``
     - 1,292
     - 47.1
     - 37.6
     - 34.2
   * - registers behind ``u_cg_mbist``
     - 52
     - 18.7
     - 16.2
     - 14.7
   * - ``pclk`` registers
     - 86
     - 13.9
     - 9.3
     - 7.0
   * - macros behind ``u_cg_corner``
     - 12
     - 18.6
     - 16.7
     - 15.2
   * - macros behind ``u_cg_working``
     - 2
     - 0.1
     - 0.1
     - 0.1
   * - port registers, largest offset from the mean
     - 407
     - +38.3
     - +28.0
     - -22.3

Three groups are over budget at SS. The free-running registers spread from the pixel stream at 416.6 ps
to the register file's shadow copies at 511.2 ps, and the blend registers from 341.1 to 413.0 ps. The
tracker's spread comes from one register, ``u_lens_tracker.corner_weight[32]_reg``, which a leaf net
reaches 67 um from the rest of its cluster with a 186 ps clock edge. The clock-pin slew also misses its
limit, at 183.0 ps at TT.

On run F4's final database (release 1.0) the clock-pin slew is 38.0 ps at TT and every port register lies
within 38.9 ps of the mean at SS, but five register groups were over budget at SS: lane 96.1 ps, row setup
93.2 ps, blend 79.3 ps, tracker 66.6 ps and free-running 63.1 ps.

The flow's tree stage now balances each group (``flow/cts_balance.tcl``, record "Closure", *Seventh pass*
to *Tenth pass*): it repairs every tree pin's slew to 50 ps at SS on the flow's estimate of the clock
wires, trims the tree builder's delay chains (each run of single-load delay buffers, below the root, a
tree buffer or a branching delay buffer) where the registers behind them arrive after the mean, then pads
each register group to a window of 38 ps (10 ps for a macro group) with buffers ahead of its early
subtrees. The threshold-voltage ECO keeps an SLVT swap of a clock cell only while every register
below it stays within its group's budget less the 5 ps margin and 1 ps. On run F11's extracted wires (the
release 1.2 candidate) every group is within its budget and its margin at SS, TT and FF in both modes: at
SS free-running 53.6 ps, row setup 52.4 ps, blend 42.8 ps, prefetch 40.7 ps, tracker 36.9 ps, lane
30.1 ps and the corner-bank macros 13.1 ps; every port register lies within 25.3 ps of the mean, and no
clock-tree pin is over 60 ps at TT (worst 54.6 ps). Release 1.1 (run F8) had row setup at 59.7 ps.
``CLOCK_BALANCE=0`` builds release 1.0's tree instead.

One group may be clocked late on purpose. After the balance the tree stage can put one buffer between
``u_cg_lane.u_icg`` and its loads, so that the whole lane group (both lanes and the pixel output) is
clocked 15 to 22 ps later at SS on the flow's estimate. The lane registers capture the row-select and
position broadcasts from the free-running pixel-stream registers, and on F11, where those launched behind
the tree builder's delay chain, all three endpoints under the setup margin at SS were such captures. The
group moves as a whole, so its own skew does not change, and paths into it lose the same hold, which the
tree stage and global route repair as any other. The shift is kept only where the pixel output's port
registers, which belong to the group, stay within 3% of the period (28.3 ps) after the mean arrival at SS
on the flow's estimate, so that the route keeps 2% below the 5% limit (47.2 ps). Since the tree stage
trims the delay chains below branching delay buffers too (run F16 on), the pixel-stream registers launch
within 30 ps of the mean, the group's port registers stand about 29 ps after it before any shift, and the
group keeps no shift.


Test
----

Scan is full. Every register but the four reset-synchronizer flops is an ``SDFHx1_ASAP7_75t_L`` or a
larger SDFH in one of 40 chains of at most 250 flops. Each chain stays on one clock. The SDFH has only a
QN output, so every chain inverts at each flop, and the flow swaps and stitches the flops by script.
``scan_in[39:0]`` and ``scan_out[39:0]`` are the chains' ends. In the RTL ``scan_out`` is tied to 0 until
the flow stitches the chains.

``scan_en`` selects the scan input at every flop and drives the test enable of every clock gate, so every
flop shifts. ``test_mode`` bypasses the reset synchronizers. No chain ends on the first stage of a
synchronizer. The chain plan is derived under Derived sizes and margins.


Floorplan
---------

The core is a rectangle of 230.256 x 153.360 um (aspect 1.50) inside a die of 234.576 x 157.680 um, at 56%
starting utilization. The outline is derived under Derived sizes and margins from the first synthesis
(run S1), and it is frozen at RTL freeze. The drawing and the table below give places in um from the
die's lower-left corner, and the core begins 2.16 um in from each edge.

.. code-block:: text

                                     north: AXI4 read pins
           x = 2.16                                      150.53  182.95                 232.42
     155.52  +-----------------------------------------------------------------------------+
             | AXI registers, prefetcher, bank table                                       |
     143.52  +----------------------------------------------+                              |
             | [C0 > | < C1] [C2 > | < C3] [C4 > | < C5]    |                              |
     106.80  |                                              |       +----------------------+
     101.52  +----------------------------------------------+       |                      |
             | blend spine: 12-to-8 select, blend input             |  [W0 > |     | < W1] |
             | register, trilinear datapath, BIST                   |                      |
      71.16  +----------------------------------------------+       |                      |
      64.80  | [C6 > | < C7] [C8 > | < C9] [C10 > | < C11]  |       +----------------------+
             |                                              |  row setup, four flop rows   |
      29.16  +----------------------------------------------+                              |
             | pixel input, lens capture, tracker, registers, lanes, pixel output          |
       2.16  +-----------------------------------------------------------------------------+
       west: pixel in          south: APB, lens, clocks, resets, scan        east: pixel out

Macros are mirrored only, never turned by 90 degrees. They stand in facing pairs, so both columns of pins
face a common vertical channel, and the backs of neighbouring pairs abut. In the north row and the working
pair, the west macro of each pair is mirrored about the vertical axis (MY) and the east one stands as
drawn (R0). The south row is also mirrored about the horizontal axis, which gives R180 (both axes) and
MX, so that its read-data pins face the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 26 16 38

   * - Macro
     - Lower-left x (um)
     - Orientation
     - Row
   * - C0, C2, C4
     - 2.160, 51.624, 101.088
     - MY
     - north, y = 101.52
   * - C1, C3, C5
     - 34.884, 84.348, 133.812
     - R0
     - north, y = 101.52
   * - C6, C8, C10
     - 2.160, 51.624, 101.088
     - R180
     - south, y = 29.16
   * - C7, C9, C11
     - 34.884, 84.348, 133.812
     - MX
     - south, y = 29.16
   * - W0
     - 182.952
     - MY
     - spine, y = 64.80
   * - W1
     - 215.676
     - R0
     - spine, y = 64.80

These are the places of the floorplan of run F1's database, after the flow snapped them to the rows
(0.27 um), the sites (0.054 um) and the M4 tracks of the macro pins. Every channel is 16.00 um wide, the
working pair's too. Each channel has standard-cell rows with taps, which hold the BIST multiplexers and
the hold buffers of the macro inputs. Each corner channel opens into the blend spine at one end. Soft
blockages keep the placer from filling the channels' mouths.

The 12-to-8 select and the blend input register sit in the middle of the spine, within about 100 um of
every corner bank's read pins. Row setup and the four flop rows stand below the working banks, next to
the lanes' tap select at the east end of the south strip. The pixel input register stands at the west
edge and the output register at the east edge.

The pins follow the requirements' sides. AXI is on the north edge, pixel in on the west, pixel out on the
east, and APB, lens, clocks, resets and scan on the south. North and south pins are on M5, west and east
pins on M4. Signals use M1 to M7, and M8 and M9 carry power only.

The clocks enter on the south edge. The unit and macro-group gates stand at the centre of the core, and
each register-level gate stands among the registers that it clocks. Clock wires are routed on M4 to M7,
not on M5 and above as first planned, because with M5 as the lowest clock layer global routing ran 130
extra iterations without clearing its overflow (record "First global route"). The clock tree is therefore
estimated with M4's resistance and capacitance, where its leaves run. Registers on port paths, behind a gate or on the free clock, are
balanced within 5% of the period (47 ps) of the mean clock arrival by the clock tree script. The trunk, from
the clock ports through the unit and macro-group gates, is routed at double spacing; the trees below the
register-level gates use the default rule, since their gates stand close together where their registers
overlap (the row-setup words), and their double-spaced wires crowded the spot where two clean builds'
detailed routes stalled (record "Closure", *Fourth pass*).


Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 12 24

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch for each net (um)
   * - M1, M2
     - along rows
     - rails of the standard-cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps to the rails, and over the macros to their M4 supply pins
     - 0.312
     - 9.6
   * - M6
     - horizontal
     - straps, each under an M8 strap of its net
     - 0.544
     - 9.6
   * - M7
     - vertical
     - straps joining M6 to M8
     - 0.544
     - 9.6
   * - M8
     - horizontal
     - mesh
     - 1.2
     - 4.8
   * - M9
     - vertical
     - mesh, bump landing
     - 1.2
     - 4.8

VDD and VSS straps alternate, half a pitch apart on each layer. The M8 and M9 straps leave 1.2 um between
nets, which meets the 1.0 um spacing of wide metal. The grid is fed from a bump array of 50 um pitch with
VDD and VSS alternating in a checkerboard, through each bump's landing pad of about 16 um onto the M9
straps of its own net. The widths are derived under Derived sizes and margins.


Derived sizes and margins
-------------------------

Outline
~~~~~~~

The floorplan stage sizes the core from the synthesized netlist at 56%. It counts the scan twin of each
flop, since the scan swap follows, and a tap every 25 um of row. The first estimate stands beside the
areas of run S1's netlist:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - First estimate (um2)
     - Floorplan (um2)
   * - standard cells, 9,030 flops and 39,000 other cells estimated, 71,087 cells measured
     - 5,440
     - 9,012
   * - scan twins, SDFHx1 in place of DFFHQNx1
     - 660
     - 648
   * - taps
     -
     - 273
   * - fourteen macros of 16.72 x 42.0 um
     - 9,830
     - 9,831
   * - cells and macros
     - 15,930
     - 19,763
   * - core at 56%
     - 28,450
     - 35,292

At an aspect of 1.5, rounded up to whole M4 and M5 tracks (steps of 0.432 um across and 2.16 um up), the
core measures 230.256 x 153.360 um (35,312 um2). The die adds 2.16 um on each side for the pins, which
gives 234.576 x 157.680 um (36,988 um2). The first estimate had given a core of 206 x 138 um. The outline
is frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Utilization
     - Figure
     - Run
   * - at the floorplan, the flow's own sum
     - 56.0%
     - F1
   * - at the floorplan, cells, scan twins, taps and macros over the core (``make util-check``)
     - 55.6%
     - F1
   * - final database
     - 58.8%
     - F1

The scan twins and taps take 2.6 points of the starting utilization. Hold buffers, the clock tree and
timing repair then add 3.2 points up to the final database.

Across the core, the three corner pairs take 148.37 um from the west edge, three times 49.44 um with the
snapping. The working pair takes 49.44 um at the east edge, and the 32.42 um between them hold standard
cells. In height, before the macros are snapped to their pin tracks, the two corner rows take 84 um, the
spine 30.24 um, the south strip 25.92 um and the north strip 13.20 um. The working pair stands at the
east end of the spine, from y = 64.80 to 106.80 um.

Macro channels
~~~~~~~~~~~~~~

A corner channel must be at least 16 um wide, for three reasons:

* A macro keeps a 1 um halo, so a 16 um channel leaves rows of 14 um. Shorter rows get no tap.
* Each macro input (8 address, 64 data, ``ce_in`` and ``we_in``) needs a BIST multiplexer and up to about
  five hold buffers for the 50 ps hold of the model (estimate). A pair then needs up to 148 multiplexers
  and 740 buffers, about 70 um2 of the channel's 672 um2.
* The pair's 276 signal pins leave through the channel's mouth, which has about 440 M3 and 330 M5 tracks.

Same-cycle bank read
~~~~~~~~~~~~~~~~~~~~

The corner-bank read launches at the macro's clock edge and is captured in the blend input register at
the next edge. Its budget at the slow corner is:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - ps
     - Basis
   * - period
     - 943
     -
   * - setup uncertainty
     - -30
     -
   * - macro access, 218 ps plus a 10% derate for the typical-only view
     - -240
     - estimate
   * - setup of the capture flop (SDFHx1 at SS)
     - -25
     - Liberty
   * - remaining, divided by 1.05 for 5% OCV
     - 617
     - estimate
   * - clock skew between the macro and the capture flop
     - -60
     - estimate
   * - about 100 um of wire with repeaters
     - -80
     - estimate
   * - 12-to-8 select, four levels of logic
     - -200
     - estimate
   * - slack
     - 277
     - estimate

The macro's access time rests on its typical-only model. The real slow-corner access is not known, so the
slack is an estimate.

The address and ``ce_in`` registers drive all twelve corner banks. That path has 943 - 30 - 70
(clock-to-output) - 55 (macro setup with derate) = 788 ps for fanout buffers and hold buffers, which is
ample. Hold at every macro input needs 50 ps plus 8 ps of uncertainty after the clock skew, which the hold
buffers in the channels provide.

Lane pipeline
~~~~~~~~~~~~~

At the slow corner a stage has 943 - 30 - 70 (SDFHx1 clock-to-output) - 25 (setup) = 818 ps. With 5% OCV
about 770 ps remain for logic (estimate). The latency bound of ten cycles leaves eight stages between the
input and output registers. The plan uses seven:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stages
     - Work
     - Logic at SS (estimate)
   * - S1
     - 51-to-1 tap select of 16 bits, weight lookup
     - 300 ps
   * - S2, S3
     - four 16 x 14 signed products
     - 2 x 350 ps
   * - S4
     - four-input sum, round, clamp
     - 450 ps
   * - S5, S6
     - 16 x 16 unsigned product
     - 2 x 350 ps
   * - S7
     - round and clip
     - 250 ps

Each of the two multiplies gets two stages. If synthesis shows that one needs three, the spare stage
takes it and the latency becomes ten cycles for every beat, which keeps the spread at zero.

Re-blend time
~~~~~~~~~~~~~

A blend reads 221 nodes and forms 4 channels of each, 884 channel cycles at one channel a cycle. Reads
start every 4 / ``BLEND_CHANNELS`` cycles, so the last node is read 880 / ``BLEND_CHANNELS`` cycles after
the first. Its last channel then passes the blend input register, two multiply stages, two adder stages,
rounding, the write register and the macro write, which adds about 11 cycles (estimate). The counted time
is about 892 cycles at one channel and 452 at two, against the limit of
884 / ``BLEND_CHANNELS`` + pipeline <= 924. The pipeline may grow to 40 cycles at one channel. The bench
measures 889 cycles at one channel in its ``full_load`` run.

A cell change on one axis fetches four grids. Each takes 222 cycles of writes plus the interconnect's
latency, with one burst outstanding. A new lens position therefore reaches an active grid after about
2,000 cycles plus four read latencies (estimate). A 60p frame lasts about 17.7 million cycles.

Row-setup job
~~~~~~~~~~~~~

A job reads 68 words, one a cycle. With one cycle for the request, one to latch the job and about six for
the multiply pipeline and the last row write, it ends 76 cycles after the beat that asked for it
(estimate). The budget is 78 cycles, because the ready register must see the completed row one edge
before the end-of-line beat of an 80-beat line.

Port paths
~~~~~~~~~~

Every AXI, pixel and lens input goes straight into a register, and every output comes straight from a
register, or from a register ANDed with a port enable. At the slow corner the paths between the pins and
those registers have:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - External delay
     - Input path (ps)
     - Output path (ps)
   * - pixel in
     - 380 ps
     - 508
     - 463
   * - pixel out
     - 420 ps
     - 468
     - 423
   * - AXI
     - 510 ps
     - 378
     - 333
   * - lens
     - 470 ps
     - 418
     -

Input paths are the period less uncertainty, the external delay and 25 ps of setup. Output paths are the
period less uncertainty, the external delay and 70 ps of clock-to-output. The AXI registers therefore
stand along the north edge.

Flop counts and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds 994 shadow bits and as many working bits:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Field
     - Bits
   * - ``CTRL.ENABLE``
     - 1
   * - ``GRID_BASE`` bits 39 to 11
     - 29
   * - ``HSTEP`` and ``VSTEP``
     - 40
   * - ``HEIGHT``
     - 13
   * - breakpoint counts
     - 15
   * - 32 zoom, 16 focus and 8 iris breakpoints of 16 bits
     - 896
   * - total
     - 994

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Unit
     - Flops
     - Main groups (estimate)
   * - APB registers, core side
     - 2,110
     - shadows 994, working copies 994, status and error capture 83, handshake and read hold 39
   * - APB registers, APB side
     - 50
     - address, data and direction hold 43, toggles, synchronizers and ``apb_run`` 7
   * - lens capture
     - 50
     - three positions, flags
   * - lens tracker
     - 440
     - working position, three dividers, fractions, weights, result
   * - prefetcher
     - 680
     - bank table 228, beat buffer 128, write port 85, AXI address, targets and error capture
   * - blend engine
     - 1,340
     - blend input register 512, latched weights and bank map 163, multiply and adder pipeline 570,
       write port and control 95
   * - row setup
     - 2,490
     - four flop rows 2,176, vertical cubic and job state 314
   * - pixel stream
     - 140
     - input register 35, position counters, credit, bank flags, job requests
   * - pixel lanes (two)
     - 1,300
     - tap and weight registers, tap products, pixel delay, gain product
   * - pixel output
     - 355
     - skid buffer 9 x 34 = 306, output register 35, pointers
   * - memory BIST
     - 60
     - address, element, background, requests, results
   * - top
     - 13
     - eight gate enables, ``core_run``, four synchronizer flops outside scan
   * - total
     - 9,028
     -

The estimate gave the core clock 8,974 scan flops and ``pclk`` 50, with 776 flops (8%) to spare in 39
chains of 250. The placed design of run P2 has 8,795 core scan flops and 84 ``pclk`` flops. Chain 39 holds
the 84 ``pclk`` flops, and chains 0 to 38 hold the core's, 226 or fewer each (``make chain-check``). The
final database of run F1 keeps the same 40 chains, the longest of 226 flops. ``BLEND_CHANNELS`` = 2 would
add about 470 flops to the blend, which still fits. A core count above 9,750 would need chain 39 to
continue after its ``pclk`` flops through a lockup latch (``DLLx1_ASAP7_75t_L``).

Power ratios
~~~~~~~~~~~~

The requirements limit standard-cell power at partial load to 55% of full load, and in idle to 15%. Macro
power does not enter these ratios. The estimate below uses the typical corner (0.70 V, 25 C) and these
figures from the Liberty's pin energies (all estimates):

* a flop's clock pin with its share of leaf wiring, about 1.6 fJ an edge,
* a clock gate's clock pin, about 2.5 fJ an edge,
* the two lanes and the output about 5.8 pJ a beat, the blend datapath about 3.1 pJ a cycle, a row-setup
  job about 1.0 pJ a cycle, the prefetcher about 0.4 pJ a write cycle,
* the clock root and free-clock branches about 0.2 pJ a cycle, leakage about 0.2 mW.

The workloads are those of the bench, with frames of 32 lines of 1,024 pixels:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Workload
     - Activity
   * - full load
     - 0.94 beats a cycle (the 8K rate), one zoom step a frame with four grids fetched and one blend.
       Frames last about 17,400 cycles. The lanes work 94% of cycles, row setup 15%, the prefetcher 5%
       and the blend 5%.
   * - partial load
     - 0.235 beats a cycle (the 4K rate), lens parked. The lane gate never closes, because a beat is
       always in flight, but the stage registers load only in 23.5% of cycles. Row setup works 4%.
   * - idle
     - no beats and no lens reports, clocks running, configuration held. Every unit and macro-group gate
       is off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part (mW, estimate)
     - Full load
     - Partial load
     - Idle
   * - clock root and free-clock branches
     - 0.21
     - 0.21
     - 0.21
   * - register file gates, capture, synchronizers, gate enables
     - 0.26
     - 0.26
     - 0.26
   * - pixel stream
     - 0.28
     - 0.12
     - 0.07
   * - pixel lanes and output
     - 5.95
     - 1.64
     - 0
   * - row setup and flop rows
     - 0.20
     - 0.05
     - 0
   * - blend engine
     - 0.18
     - 0
     - 0
   * - prefetcher, tracker, macro-group gates
     - 0.07
     - 0.00
     - 0
   * - leakage
     - 0.20
     - 0.20
     - 0.20
   * - total
     - 7.35
     - 2.48
     - 0.74
   * - ratio to full load
     -
     - 34%
     - 10%

Both ratios meet their limits with margin. The idle ratio holds as long as full load stays above 4.9 mW.
The power-ratio script measures the three runs on the final netlist. On run F1's netlist, with wires
extracted from the layout at TT, it found 17.192 mW at full load, 5.147 mW at partial load and 2.213 mW in
idle, which is 29.9% and 12.9%. Standard-cell power came to more than twice the estimate, and idle is
2.1 points under its limit.

IR drop and straps
~~~~~~~~~~~~~~~~~~

The requirements allow 3% of static drop on each rail at 1.25 times full-load power. Drop scales with
current, so the limit at full-load power is 3% / 1.25 = 2.4%, which is 16.8 mV of the 0.70 V typical
supply.

Full-load power is the estimated 7.4 mW of standard cells plus 42 mW for the fourteen macros at 3 mW each
(an estimate, as the SRAM model has no power). The total of 49.4 mW draws 70.6 mA on each rail. The
macros dominate. Over a macro the load is 4.3 W/mm2 (6.1 uA/um2), over the macro rows with their channels
2.9 W/mm2 (4.1 uA/um2), and over the cells about 0.5 W/mm2 on average. The lines for the cells below take three times
that average, 1.6 W/mm2, for the lanes.

The sheet resistances are the kit's RC values at minimum width: M1 1.27, M2 0.83, M5 0.46, M6 0.38 and
M7 0.40 ohm per square. The kit gives M8 and M9 no resistance, and 0.4 ohm per square is assumed for both
(estimate).

The mesh is derived first. Each rail has one bump per 5,000 um2. Within the core the largest area served
by one bump is 6,000 um2 (at the east edge, up to 74 um from it). Near a bump the mesh acts as a sheet
with a point feed, whose drop is

.. code-block:: text

   dV = I x Rs_eff / (2 pi) x (ln(R / r0) - 1/2)

where I is the bump's current, R the radius of its area and r0 that of its pad. M8 with M6 carries current
across and M9 with M7 carries it down. With 1.2 um straps at 4.8 um on M8 and M9 and 0.544 um straps at
9.6 um on M6 and M7, Rs_eff = 1.30 ohm per square. For 6,000 um2 at 4.1 uA/um2, I = 24.8 mA, R = 43.7 um
and r0 = 9.4 um, so dV = 5.4 mV.

Each lower strap is fed at both ends by the crossing layer and loaded evenly, so its drop is
Rs / w x J x pitch x L^2 / 8, with L the pitch of the feeding layer.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Part of the path
     - Over a macro (mV)
     - Over cells (mV)
   * - M8 and M9 mesh from the bump pads
     - 5.4
     - 5.4
   * - M7 via stacks from M8 to M6
     - 0.1
     - 0.1
   * - M6 straps between M7 crossings
     - 0.5
     - 0.2
   * - M5 straps between M6 crossings
     - 1.0
     - 0.4
   * - M5 to the macros' M4 pins, or M2 to M5 via stacks at the rails
     - 0.5
     - 0.6
   * - M1 and M2 rails between M5 straps
     -
     - 0.4
   * - vias V5 to V8
     - 0.2
     - 0.2
   * - total (estimate)
     - 7.7
     - 7.3

The worst estimate is 7.7 mV, 1.1% of the supply, against 16.8 mV. The margin covers standard-cell power
several times the estimate, the uneven load of the lanes and the edge cells. The straps cost about 9% of
the M5 tracks and 13% of the M6 and M7 tracks.

For the block's drop check, the power-grid stage lays the bump array on the frozen outline in the phase
that lands the most pads inside the core. That gives fifteen bumps, at x = 17.29, 67.29, 117.29, 167.29
and 217.29 um and y = 28.84, 78.84 and 128.84 um from the die's lower-left corner. VDD takes the eight
bumps at the corners, the middle of the bottom and top rows and the second and fourth places of the
middle row, and VSS the other seven. VDD then has one bump per 4,400 um2 of core and VSS one per
5,000 um2.

The estimate above was made for the first outline, the planned straps and 7.4 mW of standard cells. The
final database draws 95.66 mW at full load, of which 17.2 mW is standard cells (estimate, since the
macros' share rests on their typical-only Liberty), and drops 2.28% on VDD and 2.50% on VSS against the
2.4% limit (run SO2).

Cell count
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Cells (estimate)
     - Flops (estimate)
     - Cells (measured)
   * - APB registers
     - 4,500
     - 2,160
     - 8,627 (2,234 flops)
   * - lens capture and tracker
     - 4,000
     - 490
     - 6,185 (717 flops)
   * - prefetcher
     - 3,500
     - 680
     - 3,625 (483 flops)
   * - blend engine, one channel a cycle
     - 14,000
     - 1,340
     - 16,971 (1,372 flops)
   * - row setup and flop rows
     - 5,000
     - 2,490
     - 10,898 (2,583 flops)
   * - pixel stream, lanes and output
     - 12,000
     - 1,795
     - 22,896 (1,443 flops)
   * - memory BIST and macro wrappers
     - 4,000
     - 60
     - 1,155 (52 flops)
   * - top, gates and synchronizers
     - 1,000
     - 13
     - 730 (14 flops)
   * - total at synthesis
     - 48,000
     - 9,028
     - 71,087 (8,898 flops)
   * - hold buffers at the macro inputs, clock tree, repair
     - up to about 6,000
     -
     - 6,826 (final database of run F1: 77,913 logic cells)

The measured column is run S1 of the run table, the first synthesis of the whole RTL at one blend
channel. One channel measures 71,087 cells against the first estimate of about 50,000, whose units
summed to 48,000. Three parts account for about 18,000 of the 23,087 cells more:

* the pixel lanes, whose tap selects and the enable multiplexers of their valid-enabled stages put the
  lanes with the stream and output at 22,896 cells against 12,000,
* the register file, whose shadow and working copies of every configuration field put it at 8,627
  against 4,500,
* the blend engine, whose 512-bit bank select puts it at 16,971 against 14,000.

Row setup and the tracker are also over their estimates, by 5,898 and 2,185 cells, and the BIST with the
wrappers is 2,845 under. No unit was padded or cut. The size check allows 1.5 times 66,700 instances,
twice the 50,000 estimate, and the netlist uses 71% of that. Two blend channels would add about 9,400
cells, so ``BLEND_CHANNELS`` stays at 1, and a re-blend takes 889 cycles in the bench's ``full_load``
run.

The count at each stage of the flow:

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Stage
     - Standard cells
     - Area (um2)
     - Run
   * - synthesis
     - 71,087
     - 9,014
     - S1
   * - placement
     - 69,954, as the detailed placer counts them, taps aside
     - 9,829
     - P2
   * - global route after repair
     - 77,913
     -
     - G2
   * - detailed route and final database
     - 77,913 logic cells, with 4,840 taps and 14 macros
     - 10,801
     - R1, F1

Sign-off margins
~~~~~~~~~~~~~~~~

The block goes into the chip with margin of its own on top of the specification's limits, so that a pin
move, a later ECO or a new route of the same netlist does not reopen sign-off. Release 1.1 closed at
+1.4 ps of setup and +1.7 ps of hold, with the row-setup group at 59.7 ps of its 60 ps skew budget, and
nothing was left for any of these. The margins below are written as goals in the sign-off configuration
and in the clock check, so that sign-off judges them with every other figure.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Figure
     - Margin
     - Reason
   * - setup at SS in ``func`` mode
     - at least +10 ps
     - the spread between global route's estimate and the extracted route that the flow accepts, so
       that a route of the same global routes keeps setup met
   * - hold at SS, TT and FF in ``func`` and ``shift`` modes
     - at least +5 ps
     - room for the nets that a late ECO reroutes, whose short paths can then be mended only by a
       cell swap, since a new hold buffer needs a reroute of its own
   * - skew of every register group
     - at least 5 ps inside its budget (55 ps, corner-bank macros 25 ps)
     - route and repair added up to 15 ps to a group's skew after the tree stage in run F8
   * - extracted setup at SS against global route, on the 20 worst endpoints
     - within 10 ps
     - the threshold-voltage ECO then adds margin to a route that already closes, rather than
       closing a miss of 30 to 50 ps as in runs R5 and R7

RTL freeze
----------

The RTL is frozen at commit b7f9e29, the last commit that changed ``rtl/``. The first full pass (record
"First full pass" in ``runs/``) asked for no RTL change: its setup misses come from unbuffered long nets
and its hold misses from repair that the flow leaves out, and both are flow work. From here an RTL change
needs a reason from a report, a review finding or a failing test.

Commit 52959de changed only simulation code: each assertion now waits for the first reset, because 36 of
72 bench runs from a random start stopped at time 0 on an assertion. That code is outside synthesis, and
the synthesized netlist is byte-identical to that of b7f9e29, so the freeze and every layout built from it
stand.

The commit check is the one change to the logic since the freeze, for a reason from the timing reports
(record "Closure", *Ninth pass* to *Twelfth pass*). The check fed the enable of the clock gate of the
working registers, which synthesis inserts for their shared load enable: ten levels of logic from the
shadow breakpoint registers, which the clock tree clocks behind a chain of delay buffers, to a gate whose
clock pin leads its 998 registers by about 180 ps at SS. On the builds F8 to F12 that enable, or the port
path into it, set or came within 5 ps of the worst setup slack, and on the route trial R12t it read
-33.8 ps on extracted wires. Each neighbouring pair of breakpoints now keeps its order in a register,
computed one cycle ahead: reset clears the flags with the breakpoints, and a breakpoint write sets the
flags of its two pairs from two comparisons of the written value with its neighbours, taken by the
write's address. The write strobes, the write data and the reset are registers, so in every cycle after
the first clock edge of reset each flag equals the order of its pair as it stands, the check (count tests
and an AND of the flags) equals the check of the shadow registers, and the function at the ports is
unchanged. Simulation assertions in the register file compare each flag and the check with the shadows in
every cycle of every bench run; the same bench fails in all twelve runs on a register file whose flags
follow the shadows a cycle late. The gate's enable now comes from registers through the count tests and
the AND of the flags, with no comparator. Synthesis gives 71,776 cells and 9,056.3 um2 against 71,087 and
9,013.9 um2, with every clock gate of the register file kept, and the outline of the freeze is kept.
Two earlier forms were not kept: one computed the whole check on the next values of all 896 breakpoint
bits (75,631 cells; the shadow registers lost their clock gates and the floorplan sized a larger core),
and one kept the whole check in a register computed one cycle ahead (72,257 cells), whose 22 levels from
the write address to that register read -13.0 ps at the tree stage of its build (C13) and were the worst
endpoint when global route's repair began.

Three defects at the ports changed the logic again. Each has a run of the bench that fails on the logic
before the change and passes after it:

* Row setup started a waiting line-0 job only in a cycle with no next-line job to start, which short lines
  or a stream of start-of-frame beats never leave, so a new grid never swapped in while they lasted (run
  ``short_lines``). A waiting line-0 job now goes first, and a start-of-frame beat stops the next-line job
  of the frame that it ends, so no line waits for more than one other job.
* The line count wrapped after line 8,191, so lines past it took the gains of the top grid rows again (run
  ``tall_frame``). The count now stops at 8,190 and 8,191 in turn, which keeps each line's parity.
* A refused BIST start cleared ``STATUS.7`` (run ``bist_refused``). The flag is now cleared when a run
  starts.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Figure
     - Run
   * - cells at synthesis
     - 71,087 (sign-off's count 71,056)
     - S1
   * - logic cells in the final database
     - 77,913, with 4,840 taps and 14 macros
     - F1
   * - die
     - 234.576 x 157.680 um
     - F1
   * - core
     - 230.256 x 153.360 um (35,312 um2, aspect 1.50)
     - F1
   * - utilization at the floorplan (cells, scan twins, taps and macros over the core)
     - 55.6% (``make util-check``; the flow's own estimate 56.0%)
     - F1
   * - utilization of the final database
     - 58.8%
     - F1

The sign-off ``rtl`` check first found 107 registers that differed from the RTL or had no partner in the
final netlist (``u_blend.wb_wdata``, ``u_blend.total_carry`` and ``u_row_setup.data_weight``). The cause was
synthesis, not the RTL: Yosys dropped the constant-zero bit 0 of the one-word array ``total_carry`` and
numbered its other bits from 0 (record "Closure", *RTL against the final netlist*). A ``[[retimed]]`` entry of
the sign-off configuration names that register with its reason, and the check passes on the final database of
run F8 (run SO10). The RTL stays frozen.
