Yardang-LSC integration guide
=============================

Yardang-LSC is one flat hard block, ``yardang_lsc``, for an ASAP7 chip. It measures 234.576 x 157.680 um
and holds fourteen ``fakeram_256x64`` macros and 77,838 logic cells (run F8 of the run table). A pixel
stream enters on the west edge and leaves corrected on the east edge. Calibration grids arrive over an
AXI4 read master on the north edge. The lens port, the APB4 slave, the clocks, the resets and the scan
ports sit on the south edge. The block runs on two clocks, ``clk`` at 1.06 GHz and ``pclk`` at 100 MHz,
and takes its supply from the chip's bumps on its own M9 straps.

This page tells you what the chip must provide at each of these, and which views you receive. What the
block does at its ports and registers is specified in *Yardang-LSC interface*, and how it works inside in
*Yardang-LSC specification*.

The final database is that of run F8 of the run table: the detailed route R7 of the seventh build, whose
clock tree is balanced by register group, after the threshold-voltage ECO, which swapped 85 cells between
the LVT and SLVT flavours of the same cell and kept every wire. The whole sign-off runs SO10 (with the record) and REL2 (release 1.1, built from an
empty folder) judge it and end SIGNOFF PASS: setup +1.4 ps at SS, hold +1.7 ps at FF in both modes, no pin
over its slew limit, clock-pin slew 42.0 ps at TT, port-register budgets met, and static IR drop ``VSS``
1.71% and ``VDD`` 1.34% against 2.4%.

Every register group of the clock tree is within the skew budget of the block's own specification (the
project's clock check, row setup 59.7 ps at SS against 60 ps the widest). It matters to you only through
the insertion delays below.

Figures that rest on the macros' typical-only timing view, or on their power, are estimates.


Ports
-----

Every port budget below is an external delay of the constraints in functional mode. An input budget is
the time that the logic outside may take from its launching clock edge to the block's pin. An output
budget is the time that the logic outside may take from the block's pin to its capturing register,
setup included. Every minimum external delay is 0 ps, so the block meets hold at every port with no delay
from the logic outside. Each clock has 30 ps of setup and 8 ps of hold uncertainty on top.

The constraints assume that a ``BUFx4_ASAP7_75t_L`` drives every input, the clocks included, and that
every output drives 5 fF, or 10 fF for the AXI and APB outputs. Drive the pins at least that strongly and
load them no more.

Pin places are those of the hand-off abstract, in um from the block's lower-left corner. West and east
pins are on M4, north and south pins on M5.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 16 16 14

   * - Interface
     - Edge and place (um)
     - Clock
     - Inputs, max (ps)
     - Outputs, max (ps)
     - Output load (fF)
   * - pixel input
     - west, y = 20.4 to 27.1
     - ``clk``
     - 380
     - 380 (``pix_in_ready``)
     - 5
   * - pixel output
     - east, y = 3.2 to 62.7
     - ``clk``
     - 420 (``pix_out_ready``)
     - 420
     - 5
   * - AXI4 read master
     - north, x = 24.3 to 233.8
     - ``clk``
     - 510
     - 510
     - 10
   * - lens position
     - south, x = 65.7 to 70.3
     - ``clk``
     - 470
     -
     -
   * - APB4
     - south, x = 70.4 to 111.2
     - ``pclk``
     - 5,000
     - 5,000
     - 10
   * - clocks, resets, test
     - south, x = 111.3 to 123.2
     - see below
     - see below
     -
     -
   * - scan chains
     - south, x = 123.3 to 130.9
     - ``clk``, ``pclk``
     - 5,000 in shift mode
     - 5,000 in shift mode
     - 5

Pixel input
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - Port
     - Width
     - Direction
     - Budget (ps)
     - Note
   * - ``pix_in_valid``
     - 1
     - in
     - 380
     -
   * - ``pix_in_data``
     - 32
     - in
     - 380
     - two 16-bit pixels a beat
   * - ``pix_in_sof``
     - 1
     - in
     - 380
     - first beat of a frame
   * - ``pix_in_eol``
     - 1
     - in
     - 380
     - last beat of a line
   * - ``pix_in_ready``
     - 1
     - out
     - 380
     - a register, independent of ``pix_in_valid``

Pixel output
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - Port
     - Width
     - Direction
     - Budget (ps)
     - Note
   * - ``pix_out_valid``
     - 1
     - out
     - 420
     -
   * - ``pix_out_data``
     - 32
     - out
     - 420
     -
   * - ``pix_out_sof``
     - 1
     - out
     - 420
     -
   * - ``pix_out_eol``
     - 1
     - out
     - 420
     -
   * - ``pix_out_ready``
     - 1
     - in
     - 420
     -

A beat leaves nine cycles after it enters, whenever it meets no back-pressure.

AXI4 read master
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - Port
     - Width
     - Direction
     - Budget (ps)
     - Note
   * - ``m_axi_arid``
     - 4
     - out
     - 510
     - constant 0
   * - ``m_axi_araddr``
     - 40
     - out
     - 510
     - bits 10:0 constant 0
   * - ``m_axi_arlen``
     - 8
     - out
     - 510
     - constant 110
   * - ``m_axi_arsize``
     - 3
     - out
     - 510
     - constant 4
   * - ``m_axi_arburst``
     - 2
     - out
     - 510
     - constant 1, INCR
   * - ``m_axi_arcache``
     - 4
     - out
     - 510
     - constant 0b0010
   * - ``m_axi_arprot``
     - 3
     - out
     - 510
     - constant 0
   * - ``m_axi_arvalid``
     - 1
     - out
     - 510
     -
   * - ``m_axi_arready``
     - 1
     - in
     - 510
     -
   * - ``m_axi_rid``
     - 4
     - in
     - 510
     - not read
   * - ``m_axi_rdata``
     - 128
     - in
     - 510
     -
   * - ``m_axi_rresp``
     - 2
     - in
     - 510
     -
   * - ``m_axi_rlast``
     - 1
     - in
     - 510
     - not read, the block counts 111 beats
   * - ``m_axi_rvalid``
     - 1
     - in
     - 510
     -
   * - ``m_axi_rready``
     - 1
     - out
     - 510
     -

The interconnect port must be reset with ``rst_n``, because the block abandons a burst in flight when its
reset begins and would take the burst's remaining beats as part of the next one.

Lens position
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - Port
     - Width
     - Direction
     - Budget (ps)
     - Note
   * - ``lens_valid``
     - 1
     - in
     - 470
     - one cycle is enough, there is no ready
   * - ``lens_zoom``
     - 16
     - in
     - 470
     -
   * - ``lens_focus``
     - 16
     - in
     - 470
     -
   * - ``lens_iris``
     - 16
     - in
     - 470
     -

APB4
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 16 38

   * - Port
     - Width
     - Direction
     - Budget (ps)
     - Note
   * - ``apb_paddr``
     - 12
     - in
     - 5,000
     - bits 1:0 not read
   * - ``apb_psel``
     - 1
     - in
     - 5,000
     -
   * - ``apb_penable``
     - 1
     - in
     - 5,000
     -
   * - ``apb_pwrite``
     - 1
     - in
     - 5,000
     -
   * - ``apb_pwdata``
     - 32
     - in
     - 5,000
     -
   * - ``apb_pstrb``
     - 4
     - in
     - 5,000
     - not read
   * - ``apb_pprot``
     - 3
     - in
     - 5,000
     - not read
   * - ``apb_prdata``
     - 32
     - out
     - 5,000
     -
   * - ``apb_pready``
     - 1
     - out
     - 5,000
     -
   * - ``apb_pslverr``
     - 1
     - out
     - 5,000
     - only for an access while the core is in reset

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 16 52

   * - Port
     - Width
     - Direction
     - Place (um)
     - Timing
   * - ``clk``
     - 1
     - in
     - x = 117.3
     - core clock, 943 ps in functional mode, 10 ns in shift mode
   * - ``pclk``
     - 1
     - in
     - x = 122.9
     - APB clock, 10 ns in both modes
   * - ``rst_n``
     - 1
     - in
     - x = 123.1
     - asynchronous, bounded to 943 ps from the pin to its synchronizer, no hold check
   * - ``presetn``
     - 1
     - in
     - x = 123.2
     - asynchronous, bounded to 943 ps from the pin to its synchronizer, no hold check
   * - ``scan_en``
     - 1
     - in
     - x = 111.3
     - held at 0 in functional mode and 1 in shift mode, not timed
   * - ``test_mode``
     - 1
     - in
     - x = 123.0
     - held at 0 in functional mode and 1 in shift mode, not timed
   * - ``scan_in``
     - 40
     - in
     - x = 127.2 to 130.9
     - 5,000 ps in shift mode, against ``pclk`` for bit 39 and ``clk`` for the others
   * - ``scan_out``
     - 40
     - out
     - x = 123.3 to 127.1
     - 5,000 ps in shift mode, against ``pclk`` for bit 39 and ``clk`` for the others

Neither mode times a change of ``scan_en`` or ``test_mode``, since each mode holds them constant. Change
them only while both clocks are stopped. In functional mode the scan ports carry no data and are only
bounded to one core period inside the block. In shift mode every other port also has a budget of 5 ns,
half the shift period, against its own clock.

Where the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin. Both
constraint files take the reference from ``at_mean_arrival``. Once the clock tree is built, that procedure
picks the register whose clock arrival lies nearest the mean over all registers of that clock, at every
corner, and names its clock pin as the reference pin of each port delay. In the hand-off constraints the
references are ``u_row_setup.row_b[170]_reg/CLK`` for ``clk`` and ``u_apb_regs.apb_read_q[1]_reg/CLK`` for
``pclk``.

For you this means that the block's own insertion delay is inside none of the budgets. For example, the
380 ps of pixel input count from the moment at which the clock edge reaches the block's registers on
average. Balance the chip's clock tree so that the registers outside that drive or capture a port see the
edge at the block's mean arrival, which lies this far behind the edge at the block's clock pin:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival after the pin (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 428.3
     - 318.9
     - 257.8
   * - ``pclk``
     - 123.5
     - 91.3
     - 73.4

These are the sign-off figures of run SO10. A tree that is balanced to the clock pin instead would clock
the outside registers about 428 ps early at SS. The output budgets would lose that much, which is nearly
all of pixel output's 420 ps, and inputs could change before the block's registers have taken them.

The block keeps the registers on its port paths near the mean, so that one reference serves every port.
The limit is 5% of the period, 47.2 ps on ``clk``, and sign-off's port-register check passes on F8 (run
SO10), the farthest 25.6 ps from the mean at SS. The project's clock check puts the 407 port registers on
``clk`` within 43.1 ps of each other at SS, 36.6 ps at TT and 32.9 ps at FF.

The timing model counts its arcs from the ``clk`` and ``pclk`` pins and carries the insertion delay as
minimum and maximum clock-tree-path values on both pins. In a chip timing run with the model, you time
the port paths from the pins, with the block's insertion delay included.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns (100 MHz)
     - everything but the APB side of the register file
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - the APB side of the register file and scan chain 39

The two clocks are asynchronous. The block needs no fixed phase or ratio between them, so declare them
asynchronous in your chip constraints. The only crossing inside is the APB handshake. The APB side flips a
request toggle and the core answers with an acknowledge toggle, each through a two-flop synchronizer.
Address, write data, direction and read data are held stable while a toggle crosses. Each side also sees
the other's reset state through a two-flop synchronizer. The constraints bound every path of the crossing
to one core period (943 ps) with ``set_max_delay -ignore_clock_latency`` and take it out of the hold
check. The hand-off constraints carry these exceptions, so keep them whenever you time the block from its
netlist.

``clk`` enters at the middle of the south edge, below the unit clock gates at the centre of the core. At
SS its insertion delay runs from 367.7 to 467.7 ps over 8,811 sinks, a spread of 100.1 ps across the
register groups, each of which lies within 60 ps, and that of ``pclk`` from 116.6 to 130.3 ps (run F8,
project's clock check). Clock gating is internal, and you supply free-running clocks.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 20 38

   * - Reset
     - Domain
     - Minimum length
     - Synchronizer
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles (60.4 ns)
     - ``u_core_reset``
     - every core register, the configuration, both pipelines, every bank flag
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles (80 ns)
     - ``u_apb_reset``
     - the APB side of the register file only

Both resets are active low and may be asserted and released at any time. Each passes through two flops
without an asynchronous clear and one more register, which makes assertion and release act at clock
edges of its own domain. A reset therefore acts only while its clock runs. The minimum lengths cover the
synchronizers, the clock gates that open during reset, and the APB handshake, whose two sides must each
see the other's reset, and they hold only while both clocks run. They are derived in *Yardang-LSC
specification*, section Minimum reset lengths.

The ports close two ``clk`` edges after ``rst_n`` falls and open on the third edge after it rises, so no
port completes a transfer while the logic behind it is in reset. The first pixel beat can transfer on the
fourth edge after release. What each reset alone does at the ports is stated in *Yardang-LSC interface*,
section Resets at the ports.

``test_mode`` bypasses both synchronizers. The four synchronizer flops are the only registers outside
the scan chains.


Scan
----

Scan is full, with 40 chains and at most 250 flops a chain. Chains 0 to 38 hold the ``clk`` flops and
chain 39 the ``pclk`` flops, and each chain runs from ``scan_in[i]`` to ``scan_out[i]``. Both clocks shift
at 100 MHz through the functional clock pins. To shift, hold ``test_mode`` and ``scan_en`` at 1 and both
resets at 1, then clock ``clk`` for chains 0 to 38 and ``pclk`` for chain 39. ``scan_en`` selects the
scan input of every flop and opens every clock gate. The constraints define a functional and a shift mode
only, so a capture cycle is not timed by the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Chains
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0, 1, and the even chains 4 to 38
     - ``clk``
     - 226
     - as shifted in
   * - 2, 3, and the odd chains 5 to 37
     - ``clk``
     - 225
     - inverted
   * - 39
     - ``pclk``
     - 84
     - as shifted in

The scan flop of the kit has only a QN output, so data inverts at every flop and a chain of odd length
inverts as a whole. The longest chain takes 226 shift cycles, 2.26 us at 100 MHz. The scan-stitch stage
writes each chain's flops in order into ``build/yardang_lsc/scan_chains.json``, with its ports, clock,
length and inversion. The chain check on the final database and the scan shift simulation on the final
netlist passed in run F8 (``make chain-check``, ``make scan-check``).

Shift-mode hold from the ``scan_in`` ports and between scan flops passes on the final database of run F8
(+1.7 ps at FF, run SO10). The flow's constraints (``constraints/flow.sdc``) leave ``scan_en`` free, so every
hold repair of the flow covers the scan paths and the scan inputs together with the functional paths.


Memory BIST
-----------

The memory BIST runs March C- on all fourteen macros at once, on ``clk``, with an all-zeros and an
all-ones background. Software starts it over APB and reads one result bit per macro. A run takes about
5,130 cycles (estimate, about 4.8 us at 1.06 GHz).

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Address
     - Register
     - Bits
     - Use
   * - 0x004
     - ``CTRL.ENABLE``
     - 0
     - must be 0 in the working copy, so write 0 and commit
   * - 0x008
     - ``COMMIT``
     - 0
     - write 1 to apply ``CTRL``
   * - 0x00C
     - ``STATUS``
     - 0, 4, 5, 6 to 9, 11
     - pending commit, blend busy, fetch busy, BIST busy, done, pass, refused, frame in progress
   * - 0x010
     - ``BIST_CTRL.START``
     - 0
     - write 1 to start a run
   * - 0x014
     - ``BIST_RESULT.FAIL``
     - 13:0
     - bit m set when macro m failed, corner bank m for m < 12, working bank m - 12 otherwise

A run starts only while the working ``CTRL.ENABLE`` is 0, no fetch, blend or line setup runs, no frame is
in progress and no beat is in the block. The sequence is:

#. Let the pixel source finish its frame and stop, and let the sink take every beat.
#. Write 0 to ``CTRL`` and 1 to ``COMMIT``, then poll ``STATUS`` until bit 0 reads 0.
#. Poll ``STATUS`` until bits 4, 5 and 11 read 0.
#. Write 1 to ``BIST_CTRL``.
#. If ``STATUS`` bit 9 reads 1, the start was refused because a unit was still busy. Nothing else has
   changed, so wait and write ``BIST_CTRL`` again.
#. Poll ``STATUS`` until bit 7 reads 1. Bit 6 reads 1 while the run is in progress.
#. Read ``STATUS`` bit 8, which is 1 when every macro passed, and ``BIST_RESULT`` for the failing ones.
#. To correct pixels again, write 1 to ``CTRL`` and to ``COMMIT``. The run has cleared every bank, so
   frames pass at unity gain until the new grid becomes active (``STATUS`` bit 2).

While BIST runs, ``pix_in_ready`` stays low and no AXI request is sent. Lens reports are captured, and APB
accesses proceed. The bench's ``mbist`` run passed on the final netlist in run SO10.


Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V to 0.77 V over the corners of the kit. The
abstract gives both as pins on their M8 and M9 straps, and the chip reaches them on M9. Each net
has 29 vertical M9 straps of 1.6 um at a pitch of 8 um, with ``VDD`` and ``VSS`` 4 um apart, and 19
horizontal M8 straps below them. The grid continues down through M7, M6 and M5 straps to the M1 and M2
rails, and from M5 onto the macros' M4 supply pins.

The supply is planned for bumps at a pitch of 50 um, ``VDD`` and ``VSS`` alternating, each with a landing
pad of 16 um on the M9 straps of its own net. The power-grid stage lays the array on the core and writes
the feed points that the IR-drop check uses:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bump row, y (um)
     - ``VDD`` at x (um)
     - ``VSS`` at x (um)
   * - 128.84
     - 17.29, 117.29, 217.29
     - 67.29, 167.29
   * - 78.84
     - 67.29, 167.29
     - 17.29, 117.29, 217.29
   * - 28.84
     - 17.29, 117.29, 217.29
     - 67.29, 167.29

Each bump feeds the M9 straps of its net under its 16 um pad along their whole length there, as points one
strap width apart, which gives 160 feed points on ``VDD`` and 140 on ``VSS``. Place the chip's bumps of the same net
over these points. A different bump map needs the drop run again.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Value
     - Run
   * - power at full load (``test=full_load``, TT, extracted wires)
     - 95.82 mW, the macros' part from their Liberty (estimate)
     - SO10
   * - standard-cell power at full load, partial load and idle (TT)
     - 17.391, 5.220 and 2.195 mW
     - F8
   * - static drop at full-load power, limit 2.4%
     - ``VDD`` 1.34% (9.4 mV), ``VSS`` 1.71% (12.0 mV)
     - SO10

The block's drop counts from the bump pads down to the cells. Any drop above the pads, in the bumps and
the package, adds to it.

The maps below show where the drop lies at full load. They come from sign-off's static IR check, which
takes the standard cells' power from the bench's ``full_load`` window at TT and the macros' power from
their Liberty, so they show the figures that sign-off judges. Each square of 1 um shows the worst cell pin
in it, the macros are grey, and the ring marks the worst pin.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Rail
     - Worst drop
     - Worst pin, at (um)
     - Mean over the cell pins
   * - ``VDD``
     - 9.36 mV (1.34%)
     - ``u_corner_bank[2].u_sram.u_macro`` (60.0, 122.7)
     - 4.46 mV
   * - ``VSS``
     - 11.97 mV (1.71%)
     - ``clkbuf_3_5__f__052592_`` (131.7, 33.5)
     - 4.76 mV

.. figure:: figures/ir_vdd.png

   Static drop of ``VDD`` at full load, TT, final database of run F8 (sign-off run REL2)

.. figure:: figures/ir_vss.png

   Static drop of ``VSS`` at full load, TT, final database of run F8 (sign-off run REL2)

``VSS`` drops most in the channel east of the corner-bank columns at x = 130 um, where the worst pin is
a clock buffer, and ``VDD`` at the corner-bank macros' own supply pins. ``make ir-maps`` draws both
pictures with ``flow/ir_map.py`` from the voltage files of the last sign-off run (``build/signoff/ir/``,
``IR_MAP_RUN`` names the run), and ``make signoff`` draws them after its sign-off run. Each picture names
its source in a text field of the PNG as well.


Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use inside the block
   * - M1
     - cell pins and rails
   * - M2 to M7
     - signal routing, clock nets from M4 up, supply straps on M5 to M7, signal pins on M4 (west and
       east) and M5 (north and south)
   * - M8, M9
     - supply mesh only, with the M8 and M9 straps as the supply pins

The block leaves no layer over its outline to the chip. The abstract obstructs M1 to M9 over the whole
234.576 x 157.680 um, so chip signals must route around the block and reach its pins at the edges. The
chip's supply connects to the M9 straps from above, at the bump pads.


Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/yardang_lsc/handoff/`` and checks
them. One OpenROAD session a mode reads the final database with its extracted wires at SS, TT and FF and
writes that mode's constraints, ``yardang_lsc_func.sdc`` and ``yardang_lsc_shift.sdc``. The reference
registers of the port delays are chosen on the extracted layout at all three corners. The functional
session also writes the netlist, three copies of the one extraction's parasitics and the abstract.

One session a corner then writes the timing models. It reads the functional constraints without their
``set_driving_cell`` lines, because ``write_timing_model`` would count the clock port's driving cell into
every arc. ``write_timing_model`` keeps only the late clock-to-output delay, so the session also times
each output's earliest and latest arrival from its clock on the extracted wires, without derates, and
writes an early model: a copy of the late one whose clock-to-output tables are lowered by that pin's gap
between the two. When an input of the final stage has changed, make rebuilds the final database first,
and ``make gds`` streams the layout.

The final database comes from the threshold-voltage ECO on the detailed route by default
(``FINAL_SOURCE=5_3_vt``), and ``FINAL_SOURCE=5_route`` takes the route as it is. The flow has no routing
ECO, so a change that moves a cell or a wire needs a new detailed route of the whole block. A trial ECO of
six cells rerouted 130 nets besides its own 15 and needed the time and memory of a whole route (record
"Closure", section *Ninth pass*).

The views and reports in the table below were rebuilt and checked on the final database of run F8 by the
steps of ``make signoff`` (run SO10): the abstract check passed 29 items, and the timing models matched the
block's own port timing at SS, TT and FF (1,414 arcs each, setup and hold within 0.002 ps, clock-to-output
within 1.7 ps). The early models were added later on the same database by ``make handoff``, which wrote
the late models again with the same figures, and the model check then passed 1,696 items a corner
(early clock-to-output within 1.7 ps as well).

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - View
     - What it is
     - Corner
     - Checked
   * - abstract
     - outline, signal pins on M4 and M5, obstructions on M1 to M9 over the whole block, and ``VDD`` and
       ``VSS`` pins on the M8 and M9 straps only
     - none
     - The LEF check compares the outline, the signal pins' names, layers and places, and the supply
       pins with the database and the GDS. 29 items passed on the database of run F8.
   * - timing model
     - Liberty of the block's port timing, with the clock insertion as clock-tree-path values, written
       without the input driving cell, so its arcs start at the pins, a late and an early model for
       each corner
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - The model check compares each port's timing in the models with the block's own timing on the
       extracted wires, 1,696 items a corner. Paths through the macros rest on their typical-only
       view, so they are estimates.
   * - parasitics
     - SPEF of every net of the routed block, three copies of one extraction
     - one extraction, the same for every corner, since the kit has one set of extraction rules
     - not checked. Sign-off extracts its own parasitics.
   * - constraints
     - SDC of the functional and of the shift mode as timed on the routed block, with the port delays'
       reference registers written out, so they need no other script
     - references chosen at SS, TT and FF
     - not checked. The source of the functional constraints passed the sign-off constraint checks in
       run SO10.
   * - netlist
     - Verilog of the final database, scan chains stitched
     - all
     - Every bench run passed on it and it was proved equal to the synthesized netlist, run SO10.
   * - GDS
     - layout of the final database with the kit's cells, and the macros as empty cells, since the kit
       has no layout for them
     - all
     - DRC passed on 77 of 384 windows and the metal and vias were traced to the cells' pins (ASAP7 has
       no LVS deck), run SO10.
   * - power reports
     - power of ``full_load``, ``partial_load`` and ``idle`` split into clock tree, registers,
       combinational logic and leakage, with each macro at 3 mW while its chip enable is high, and the
       static IR drop of each rail, at full load also at 1.25 times its power against 3%
     - TT
     - On the database of run F8, 22.61 mW at full load, and a drop at 1.25 times full load of 1.07% on
       ``VDD`` and 1.19% on ``VSS``. The macro power is an estimate.

Both checks were seen to fail on a bad input, the model check on a changed arc and the LEF check on a
moved pin.

The model check times the block in OpenROAD and the models in a wrapper with the same constraints, the
early model read for minimum delays. For every port it compares the model's setup and hold at the inputs
and its late and early output arrival with the block's, at SS, TT and FF, within these tolerances:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port timing
     - Model against block
   * - input setup and hold
     - within 1 ps
   * - clock-to-output, late and early
     - at most 1 ps late, and at most 1 ps plus 1.5 ps per fF of the model pin's capacitance early

On F1 and F2 the ``m_axi_araddr`` outputs read 4 to 23 ps early, because the model lumps the 12 to 20 fF
of wire between each pin and its driver into a pin capacitance, and a load outside then adds no delay
through that wire's resistance. On F2 two arcs of ``m_axi_araddr[11]`` fell outside the tolerance at FF.
The placement stage now puts every output port's buffer at the core's edge beside its pin, so that this
wire is short. On F8 every late clock-to-output arc of ``m_axi_araddr`` is within its tolerance
(``m_axi_araddr[11]`` 0.5 ps early against 1.3 ps at SS), and the model check passes at all three corners.

On F8 the earliest output arrival lies 11 to 253 ps before the latest at SS and 6 to 129 ps before it at
FF, least at ``scan_out[39]`` and most at ``apb_prdata[27]``. Every early arc reads 0.2 to 1.6 ps earlier
than the block, which leans toward a hold miss at your receivers and never away from one. The check was
seen to fail on an early model with one arc raised by 10 ps.

The models have these limits:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - What it means for you
   * - early clock-to-output in a library of its own
     - OpenSTA keeps only one of two timing groups between the same pins, so the early arcs cannot sit
       beside the late ones. Read the early model of each corner for minimum delays, for example
       ``read_liberty -corner ss -min yardang_lsc_SS_early.lib`` after
       ``read_liberty -corner ss -max yardang_lsc_SS.lib``. Without it, hold at your receivers is timed
       with the late delay.
   * - early tables follow the late path's load
     - The early tables have the late tables' slope against load and the late output slew, moved by the
       gap found at the specified output load. Loads far from 5 or 10 fF are estimates.
   * - no on-chip variation derates
     - Apply your own derates, the macros' 10% included.
   * - clock latency in the ``scan_in``, ``scan_out``, ``rst_n`` and ``presetn`` arcs
     - Time these ports as ordinary clocked paths. The block's constraints bound them without clock
       latency, which a model cannot express.

The files, under ``build/yardang_lsc/``, as the make targets write them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``handoff/yardang_lsc.lef``
     - abstract
   * - ``handoff/yardang_lsc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, late, one a corner
   * - ``handoff/yardang_lsc_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - timing model, early, one a corner, read for minimum delays
   * - ``handoff/yardang_lsc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, one copy a corner
   * - ``handoff/yardang_lsc_func.sdc``
     - constraints, functional mode
   * - ``handoff/yardang_lsc_shift.sdc``
     - constraints, shift mode
   * - ``handoff/yardang_lsc.v``
     - netlist
   * - ``handoff/power/``
     - power reports
   * - ``handoff/checks/``
     - reports of the LEF check and the model check
   * - ``6_final.gds`` (``make gds``)
     - GDS
