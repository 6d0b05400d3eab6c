Yardang-LSC interface
=====================

This page specifies what you see at the ports and registers of ``yardang_lsc``. A pixel stream enters on
the west edge and leaves corrected on the east edge, two pixels a beat. Calibration grids arrive over an
AXI4 read master on the north edge. The lens position arrives on the south edge, where an APB4 slave
also gives access to the registers. Everything but the APB slave runs on ``clk``. How the block works
inside is described in *Yardang-LSC specification*.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 10 50

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.06 GHz (0.943 ns)
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low, at least 64 ``clk`` cycles
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - APB reset, active low, at least 8 ``pclk`` cycles
   * - ``scan_en``
     - 1
     - in
     - shift
     - selects the scan path of every flop and opens every clock gate, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - 40
     - in
     - shift
     - first flop of each scan chain
   * - ``scan_out``
     - 40
     - out
     - shift
     - last flop of each scan chain, 0 in the RTL before the chains are stitched
   * - ``pix_in_valid``
     - 1
     - in
     - ``clk``
     - the source offers a beat
   * - ``pix_in_ready``
     - 1
     - out
     - ``clk``
     - the block takes a beat, a registered credit
   * - ``pix_in_data``
     - 32
     - in
     - ``clk``
     - bits 15:0 the even pixel (lane 0), bits 31:16 the odd pixel (lane 1), unsigned
   * - ``pix_in_sof``
     - 1
     - in
     - ``clk``
     - the beat is the first of a frame
   * - ``pix_in_eol``
     - 1
     - in
     - ``clk``
     - the beat is the last of a line
   * - ``pix_out_valid``
     - 1
     - out
     - ``clk``
     - the block offers a corrected beat
   * - ``pix_out_ready``
     - 1
     - in
     - ``clk``
     - the sink takes the beat
   * - ``pix_out_data``
     - 32
     - out
     - ``clk``
     - corrected pixels, arranged as on the input
   * - ``pix_out_sof``
     - 1
     - out
     - ``clk``
     - ``pix_in_sof`` of the same beat
   * - ``pix_out_eol``
     - 1
     - out
     - ``clk``
     - ``pix_in_eol`` of the same beat
   * - ``m_axi_arid``
     - 4
     - out
     - ``clk``
     - constant 0
   * - ``m_axi_araddr``
     - 40
     - out
     - ``clk``
     - byte address of a grid, ``GRID_BASE + g x 2048``
   * - ``m_axi_arlen``
     - 8
     - out
     - ``clk``
     - constant 110, for 111 beats
   * - ``m_axi_arsize``
     - 3
     - out
     - ``clk``
     - constant 4, for 16 bytes a beat
   * - ``m_axi_arburst``
     - 2
     - out
     - ``clk``
     - constant 1, INCR
   * - ``m_axi_arcache``
     - 4
     - out
     - ``clk``
     - constant 0b0010, normal non-cacheable, non-bufferable
   * - ``m_axi_arprot``
     - 3
     - out
     - ``clk``
     - constant 0, unprivileged, secure, data
   * - ``m_axi_arvalid``
     - 1
     - out
     - ``clk``
     - a read request is offered
   * - ``m_axi_arready``
     - 1
     - in
     - ``clk``
     - the interconnect takes the request
   * - ``m_axi_rid``
     - 4
     - in
     - ``clk``
     - ignored
   * - ``m_axi_rdata``
     - 128
     - in
     - ``clk``
     - read data, two grid nodes a beat
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - read response, bit 1 set for SLVERR or DECERR
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - ignored, since the block counts the beats
   * - ``m_axi_rvalid``
     - 1
     - in
     - ``clk``
     - the interconnect offers a beat
   * - ``m_axi_rready``
     - 1
     - out
     - ``clk``
     - the block takes the beat
   * - ``lens_valid``
     - 1
     - in
     - ``clk``
     - the three positions are valid in this cycle
   * - ``lens_zoom``
     - 16
     - in
     - ``clk``
     - zoom position, unsigned
   * - ``lens_focus``
     - 16
     - in
     - ``clk``
     - focus position, unsigned
   * - ``lens_iris``
     - 16
     - in
     - ``clk``
     - iris position, unsigned
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``
     - 1
     - in
     - ``pclk``
     - the block is selected
   * - ``apb_penable``
     - 1
     - in
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - 1 for a write
   * - ``apb_pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``pclk``
     - ignored, every write is a whole word
   * - ``apb_pprot``
     - 3
     - in
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - 32
     - out
     - ``pclk``
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - 1
     - out
     - ``pclk``
     - the transfer ends in this cycle
   * - ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - the transfer failed because the core was in reset

The port budgets of the requirements apply. They are 380 ps for pixel in, 420 ps for pixel out, 510 ps for
AXI and 470 ps for the lens port, all against ``clk``, and 5 ns for APB against ``pclk``.


Pixel interface
---------------

A beat transfers at a rising edge of ``clk`` at which both valid and ready are high. The block takes
``pix_in_data`` and the markers at that edge. Once ``pix_out_valid`` is high, it stays high, and
``pix_out_data`` and the markers stay stable, until the beat transfers. Beats leave in the order in which
they arrived, and every accepted beat leaves exactly once.

A line has an even number of pixels, since a beat carries two. ``pix_in_sof`` marks the first beat of a
frame and ``pix_in_eol`` the last beat of each line. Frames and lines may be of any length. The working
``HEIGHT`` tells the block which line ends a frame, for the commit rule and for ``STATUS.11``.

Latency
~~~~~~~

A beat accepted at edge E0 is offered with ``pix_out_valid`` high at edge E9, so the latency is nine
cycles for every beat that meets no back-pressure. The latency is the same under unity gain, for every
line and every frame.

Ready credit
~~~~~~~~~~~~

``pix_in_ready`` comes from a register. It does not depend on ``pix_in_valid`` in the same cycle. The
block holds at most 10 beats that it has accepted and not yet delivered. While ``pix_out_ready`` stays
low, it keeps accepting until 10 beats are inside, and ``pix_in_ready`` then stays low until a beat
leaves. A beat accepted behind such a backlog still has the latency of nine cycles if ``pix_out_ready``
stays high from its acceptance until it leaves. With an always-ready sink the credit never lowers ``pix_in_ready``, and the block takes one beat
in every cycle, which is two pixels a clock.

Line and frame stalls
~~~~~~~~~~~~~~~~~~~~~

The block prepares the vertical interpolation of line y + 1 while line y passes. After an accepted
end-of-line beat, ``pix_in_ready`` stays low until that row is complete. A line of 160 pixels or more at
full rate never causes this stall. The one exception is the line during whose start the block was
preparing line 0 of a newly blended grid, or had that job waiting. Such a line needs 320 pixels to hide
both jobs. Shorter lines can stall after their end-of-line beat. The first beat of the next line can then
transfer at the latest 80 cycles after the first beat of the short line, or 157 cycles in the exception.

No stall happens at a start of frame. Line 0 of every grid that can be active is prepared in advance.

``pix_in_ready`` is also low while BIST runs and while the core is in reset.

Gain and unity
~~~~~~~~~~~~~~

Each pixel is corrected as *Yardang-LSC specification* defines under Data formats and rounding. The
block passes the pixel unchanged (unity gain) while any of these holds:

* the working ``CTRL.ENABLE`` is 0,
* no grid has become active since reset or since the end of the last BIST run,
* the beat comes before the first accepted start-of-frame beat after reset.

``STATUS.2`` is 1 while none of these holds, that is while the lanes apply a grid.

Frame starts
~~~~~~~~~~~~

An accepted start-of-frame beat places itself at pixel 0 of line 0 whatever came before. If the standby
grid is finished and its line 0 is prepared (``STATUS.3``), it becomes the active grid from this beat on,
for the whole frame. A beat after an end-of-line beat starts the next line at pixel 0.

Beats that arrive after the last line of a frame and before the next start of frame continue the line
count. Their vertical position passes the last grid row and is clamped there, and they are corrected with
the active grid. Around an applied commit, each of their settings may be the old or the new one.


AXI read master
---------------

The block reads one grid with each burst. It sends INCR bursts of 111 beats of 16 bytes
(``m_axi_arlen`` = 110, ``m_axi_arsize`` = 4) at ``GRID_BASE + g x 2048``, where g is the grid's index.
The constant outputs are listed under Ports. Since ``GRID_BASE`` is 2 KiB aligned and a burst spans
1,776 bytes, no burst crosses a 4 KiB boundary.

At most one burst is outstanding. The block raises ``m_axi_arvalid`` only after the last beat of the
previous burst has transferred, and holds it with a stable address until ``m_axi_arready``. The block
counts 111 beats and ignores ``m_axi_rid`` and ``m_axi_rlast``, so the interconnect must deliver exactly
111 beats for each request. ``m_axi_rready`` is high whenever the block can take a beat. It writes one
node a cycle, so during a burst ``m_axi_rready`` is high in about half the cycles.

Beat b carries node 2b in bits 63:0 and node 2b + 1 in bits 127:64. The upper half of beat 110 is
ignored.

A beat with ``m_axi_rresp[1]`` set marks its burst as failed. The grid is not used, and the block records
the burst's address and the first erroring beat's response in ``ERR_ADDR`` and ``ERR_INFO``, unless an
earlier error is still recorded there. It does not
read that grid again until the lens moves to another cell or a commit is applied.

The block sends no request while the working ``CTRL.ENABLE`` is 0 and while BIST runs. The AXI
interconnect port must be reset with ``rst_n``. The block abandons a burst in flight when its reset
begins, and would otherwise take the burst's remaining beats as part of the next one.


Lens port
---------

The block samples ``lens_zoom``, ``lens_focus`` and ``lens_iris`` at every edge at which ``lens_valid``
is high. There is no ready. A report of one cycle is enough, and a newer report replaces an older one
that the block has not used yet. Reports while the core is in reset are ignored.

A report starts a new blend only if the resulting corner indices or weights differ from those of the last
blend. Reports that repeat the same position cost no fetch and no blend. ``LENS_CELL`` shows the lo
indices of the last result.


APB slave
---------

The slave follows APB4. It decodes ``apb_paddr[11:2]``. It ignores ``apb_pstrb`` and ``apb_pprot``, so
every write replaces the whole word. Each access crosses into the core domain and back, which adds wait
states. The number of wait states is not fixed (about three ``pclk`` cycles), and you must not depend on
it.

``apb_pslverr`` is 1 only for an access while the core is in reset, as the APB side sees it. Such an
access ends in its first access-phase cycle with ``apb_prdata`` at 0 and has no effect. An access to an
unmapped address ends normally. It reads 0 and ignores a write. Unused bits of mapped registers read 0
and ignore writes.


Registers
---------

Registers are 32 bits wide at word addresses. The access codes are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Code
     - Meaning
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - WO
     - write only, reads return 0
   * - RWS
     - read and write a shadow copy, which a commit copies into the working copy
   * - W1
     - a write of 1 starts an action, a write of 0 does nothing
   * - WC
     - any write clears the field

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 8 10 8 42

   * - Address
     - Register
     - Bits
     - Field
     - Reset
     - Access
     - Meaning, and when a shadowed field takes effect
   * - 0x000
     - ``ID``
     - 31:0
     - ID
     - 0x4C534331
     - RO
     - identifies the block
   * - 0x004
     - ``CTRL``
     - 0
     - ENABLE
     - 0
     - RWS
     - 1 applies gains and allows fetches. Takes effect at the next applied commit.
   * - 0x008
     - ``COMMIT``
     - 0
     - COMMIT
     - 0
     - W1, RO
     - A write of 1 requests a commit. Reads 1 while a commit is pending.
   * - 0x00C
     - ``STATUS``
     - 0
     - PENDING
     - 0
     - RO
     - a commit is requested and not yet applied
   * -
     -
     - 1
     - REFUSED
     - 0
     - RO
     - the last commit failed its check, cleared by the next commit request
   * -
     -
     - 2
     - ACTIVE
     - 0
     - RO
     - the lanes apply the active grid
   * -
     -
     - 3
     - SWAP_READY
     - 0
     - RO
     - a finished grid with its line 0 prepared waits for a start of frame
   * -
     -
     - 4
     - BLEND_BUSY
     - 0
     - RO
     - a blend runs, from its start to the cycle in which it finishes
   * -
     -
     - 5
     - FETCH_BUSY
     - 0
     - RO
     - a bank lookup runs or a burst is outstanding
   * -
     -
     - 6
     - BIST_BUSY
     - 0
     - RO
     - a BIST run is in progress
   * -
     -
     - 7
     - BIST_DONE
     - 0
     - RO
     - a BIST run has ended, cleared when the next run starts
   * -
     -
     - 8
     - BIST_PASS
     - 0
     - RO
     - the last run found no failing macro
   * -
     -
     - 9
     - BIST_REFUSED
     - 0
     - RO
     - the last start was refused, cleared by the next start
   * -
     -
     - 10
     - AXI_ERROR
     - 0
     - RO
     - ``ERR_INFO.VALID``
   * -
     -
     - 11
     - FRAME
     - 0
     - RO
     - a frame is in progress
   * - 0x010
     - ``BIST_CTRL``
     - 0
     - START
     - 0
     - W1, WO
     - A write of 1 starts a BIST run.
   * - 0x014
     - ``BIST_RESULT``
     - 13:0
     - FAIL
     - 0
     - RO
     - bit m set when macro m failed the last run, corner bank m for m < 12, working bank m - 12
       otherwise
   * - 0x018
     - ``ERR_ADDR``
     - 31:0
     - ADDR
     - 0
     - RO
     - bits 31:0 of the address of the first burst with an error since ``ERR_INFO.VALID`` was last
       cleared
   * - 0x01C
     - ``ERR_INFO``
     - 7:0
     - ADDR_HI
     - 0
     - RO
     - bits 39:32 of that address
   * -
     -
     - 9:8
     - RESP
     - 0
     - RO
     - the response of the burst's first erroring beat
   * -
     -
     - 31
     - VALID
     - 0
     - RO, WC
     - an error was recorded. Any write to ``ERR_INFO`` clears it. The address and response stay.
   * - 0x020
     - ``LATE_BLENDS``
     - 15:0
     - COUNT
     - 0
     - RO, WC
     - accepted start-of-frame beats at which a blend was running, stops at 65535
   * - 0x024
     - ``REBLEND_CYCLES``
     - 15:0
     - CYCLES
     - 0
     - RO
     - cycles of the last completed blend, from its first corner-bank read to its last working-bank
       write, both included
   * - 0x028
     - ``LENS_CELL``
     - 4:0
     - ZOOM
     - 0
     - RO
     - zoom lo index of the last tracker result
   * -
     -
     - 11:8
     - FOCUS
     - 0
     - RO
     - focus lo index
   * -
     -
     - 18:16
     - IRIS
     - 0
     - RO
     - iris lo index
   * - 0x040
     - ``GRID_BASE_LO``
     - 31:11
     - ADDR
     - 0
     - RWS
     - address bits 31:11 of grid 0. Bits 10:0 read 0. Takes effect at the next applied commit.
   * - 0x044
     - ``GRID_BASE_HI``
     - 7:0
     - ADDR_HI
     - 0
     - RWS
     - address bits 39:32 of grid 0. Takes effect at the next applied commit.
   * - 0x048
     - ``HSTEP``
     - 19:0
     - STEP
     - 0
     - RWS
     - grid cells per pixel, unsigned 0.20. Takes effect at the next applied commit.
   * - 0x04C
     - ``VSTEP``
     - 19:0
     - STEP
     - 0
     - RWS
     - grid cells per line, unsigned 0.20. Takes effect at the next applied commit.
   * - 0x050
     - ``HEIGHT``
     - 12:0
     - LINES
     - 0
     - RWS
     - lines per frame, 0 counts as 1. Takes effect at the next applied commit.
   * - 0x054
     - ``BP_COUNT``
     - 5:0
     - ZOOM
     - 1
     - RWS
     - zoom breakpoints in use, 1 to 32. Takes effect at the next applied commit.
   * -
     -
     - 12:8
     - FOCUS
     - 1
     - RWS
     - focus breakpoints in use, 1 to 16. Takes effect at the next applied commit.
   * -
     -
     - 19:16
     - IRIS
     - 1
     - RWS
     - iris breakpoints in use, 1 to 8. Takes effect at the next applied commit.
   * - 0x100 + 4k
     - ``ZOOM_BP[k]``
     - 15:0
     - BP
     - 0
     - RWS
     - zoom breakpoint k, k = 0 to 31 (0x100 to 0x17C). Takes effect at the next applied commit.
   * - 0x180 + 4k
     - ``FOCUS_BP[k]``
     - 15:0
     - BP
     - 0
     - RWS
     - focus breakpoint k, k = 0 to 15 (0x180 to 0x1BC). Takes effect at the next applied commit.
   * - 0x1C0 + 4k
     - ``IRIS_BP[k]``
     - 15:0
     - BP
     - 0
     - RWS
     - iris breakpoint k, k = 0 to 7 (0x1C0 to 0x1DC). Takes effect at the next applied commit.

Commit
~~~~~~

A commit copies every shadow field into its working copy in one cycle. It is applied in the first cycle
in which no frame is in progress (``STATUS.11`` is 0), so a commit requested during a frame is applied on
the second edge after the end-of-line beat of line ``HEIGHT`` - 1 is accepted (``STATUS.11`` falls on the
first). If a start-of-frame beat is accepted first (a frame shorter than ``HEIGHT``), the commit is
applied on that edge and governs the whole frame that this beat starts, that beat included. Every beat of
a frame is corrected with the configuration in force at its start-of-frame beat, also when it leaves
after the commit.

When the commit is applied, the shadow values are checked. Each count must lie in its range, and
breakpoints 0 to count - 1 of each axis must rise strictly. A commit that fails copies nothing, sets
``STATUS.1`` and clears ``STATUS.0``. A commit that passes copies every field, makes the block fetch and
blend again from the current lens position, and keeps the active grid in use until the new one is ready.
Breakpoints above a count are not checked and not used.

A typical sequence after reset is:

#. Write ``GRID_BASE_LO``, ``GRID_BASE_HI``, ``HSTEP``, ``VSTEP``, ``HEIGHT``, ``BP_COUNT`` and the
   breakpoints.
#. Write 1 to ``CTRL.ENABLE`` and 1 to ``COMMIT``.
#. Poll ``STATUS.0`` until it reads 0, and check ``STATUS.1``.
#. Report the lens position on the lens port.
#. The first frame that starts after ``STATUS.3`` reads 1 is corrected.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL.START`` starts a run when the working ``CTRL.ENABLE`` is 0, no fetch, blend
or line setup is running, no frame is in progress and no beat is in flight. Otherwise ``STATUS.9`` is set
and nothing else happens. A run takes about 5,130 cycles. A run clears ``STATUS.8`` and ``BIST_RESULT``
when it starts. It sets ``STATUS.6`` while it runs, then ``STATUS.7``, ``STATUS.8`` and ``BIST_RESULT``.
The run leaves every bank invalid, so frames pass at unity gain until you commit with ``CTRL.ENABLE`` set
and the new grid becomes active.


Resets at the ports
-------------------

Each reset asserts and releases through a synchronizer in its own domain. Every handshake output
therefore changes only at an edge of its own clock. The ports close one edge before the logic behind
them enters reset and open on the edge on which it leaves reset, so no port completes a transfer while
that logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``rst_n`` alone
     - ``pix_in_ready``, ``pix_out_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` fall at the second
       ``clk`` edge after ``rst_n`` falls. Beats in the block and a burst in flight are lost. Every core
       register returns to its reset value. APB accesses end at once with ``apb_pslverr`` once the APB
       side sees the reset, about three ``pclk`` cycles after it begins. ``lens_valid`` is ignored.
       Counting from the first ``clk`` edge after ``rst_n`` rises, the logic, the ports and
       ``pix_in_ready`` leave reset at the third edge, and the first beat can transfer at the fourth.
   * - ``presetn`` alone
     - ``apb_pready`` is low from the third ``pclk`` edge after ``presetn`` falls until the third edge
       after it rises. The core keeps its registers and configuration and keeps processing frames. An
       access offered in the first cycle after the APB side leaves reset completes normally.
   * - both
     - The whole block stands as after power-up. The handshake settles and no register changes at
       release, in either order of release.

The minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles for ``presetn``. They are
derived in *Yardang-LSC specification*, section Minimum reset lengths.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where the order is
free, any of the stated outcomes is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB write to a shadowed field while a frame runs
     - The shadow takes the value at once and reads back with it. The working copy and the frame are
       unchanged until a commit is applied.
   * - APB write to a shadowed field in the cycle in which a commit is applied
     - The commit copies the value from before the write. The write stays in the shadow for the next
       commit.
   * - shadow writes while a commit is pending
     - Writes that the core performs before the commit is applied are copied and checked with it.
   * - second commit request while one is pending
     - One commit is applied.
   * - commit request in the cycle in which a start-of-frame beat is accepted
     - The order is free. The commit governs the frame that this beat starts, or the next one.
   * - commit when no frame runs
     - Applied at once. ``STATUS.0`` may never read 1.
   * - commit during a blend
     - The blend stops and never finishes, so ``REBLEND_CYCLES`` keeps its value. The standby grid is
       dropped. The active grid stays in use. A new blend follows once the corners of the new
       configuration are fetched.
   * - commit during a fetch
     - The burst in flight completes on the bus. Its beats are discarded and its bank stays invalid. Every
       corner bank becomes invalid, and the block fetches again with the new ``GRID_BASE`` once that
       burst has ended.
   * - commit applied at a start of frame at which a swap is due
     - The swap happens first, so the frame uses the finished grid. The commit then drops the new standby
       grid, which was the previous active one.
   * - commit that fails its check while a frame runs
     - It is refused when it would have been applied, at the next accepted start-of-frame beat.
   * - lens report during a blend
     - The blend finishes with the weights and banks it latched at its start. The prefetcher fetches the
       new corners into banks that the blend does not use. The next blend starts after the finished grid
       has swapped in.
   * - lens report during a fetch
     - The burst completes and its grid stays valid. Lookup and allocation then follow the new position.
       A bank is never reallocated while its burst runs.
   * - two lens reports before the tracker takes one
     - The newer report is used, and the older one is lost.
   * - blend finishes in the cycle in which a start-of-frame beat is accepted
     - The frame keeps the active grid. The blend counts in ``LATE_BLENDS``. Its grid swaps in at the next
       start of frame once its line 0 is prepared.
   * - blend finished but its line 0 not yet prepared at a start of frame
     - The frame keeps the active grid, and ``LATE_BLENDS`` does not count. The grid swaps in at the next
       start of frame.
   * - fetch wants a bank that a blend has pinned
     - The pinned bank is never written. Misses take other banks that are neither busy nor corners of
       the current result. Misses that find none wait until the blend ends.
   * - fetch and blend on the corner banks
     - A bank is written only while busy and read only while valid and pinned, so they never meet on one
       bank.
   * - blend and row setup on the working banks
     - The blend writes only the standby bank. Row setup reads it only after the blend has finished, and
       reads the active bank otherwise.
   * - next-line job and line-0 job both requested
     - The line-0 job goes first. A running job is finished first, except a next-line job of a frame that
       a start-of-frame beat has ended, which is stopped.
   * - error on a burst that a commit made stale
     - The error is recorded.
   * - error recorded in the cycle of a write to ``ERR_INFO``
     - The new error is kept, with ``VALID`` set.
   * - error while an earlier one is still recorded
     - The earlier error stays, and the new one is not recorded.
   * - late blend in the cycle of a write to ``LATE_BLENDS``
     - The count ends at 1.
   * - BIST start while frames, fetches or blends run
     - Refused with ``STATUS.9``. Nothing else changes.
   * - BIST start while a run is in progress
     - Ignored.
   * - BIST start in the cycle in which a beat is accepted
     - The run starts or is refused. The beat leaves at unity gain, and a row job that it asks for runs
       after the run, so its line can stall until then.
   * - traffic while BIST runs
     - ``pix_in_ready`` is low and no AXI request is sent. Lens reports are captured, and no fetch or
       blend starts before the run ends. The tracker takes the newest report only after the run, so
       ``LENS_CELL`` keeps its value during it. APB accesses proceed normally.
   * - commit while BIST runs
     - The commit is applied. The end of the run then invalidates every bank again. The order is free
       whether the block fetches and blends after the run without a further commit. Gains are correct
       in both cases.
   * - ``rst_n`` during an APB transfer
     - The transfer ends, normally or with ``apb_pslverr``. A write that the core performed before its
       reset is overwritten by the reset. Read data of such a transfer is not defined.
   * - ``presetn`` during an APB transfer
     - ``apb_pready`` stays low. A write takes effect once or not at all, with its own address and data.
       No other register changes.
   * - both resets during an APB transfer
     - The transfer is dropped and the block stands as after power-up.
   * - APB access in the first cycles after ``rst_n`` ends
     - For up to three ``pclk`` cycles the APB side may still see the core in reset and end the access
       with ``apb_pslverr``. After that, accesses end normally.
   * - start-of-frame beat in the middle of a frame
     - A new frame starts at that beat. The swap rule, a pending commit and ``LATE_BLENDS`` act as at any
       start of frame. The rest of the old frame is never expected.
   * - ``lens_valid`` while the core is in reset
     - Ignored.
