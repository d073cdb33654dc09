Kayagum-LDPC integration notes
==============================

``ldpc_decoder`` is delivered as a hard macro of 513.216 x 341.28 um (175,150 um²) with 46 SRAM macros inside,
signal routing on M1 to M7 and supply pins on M8 and M9. Its ports and registers are specified in the
*Kayagum-LDPC interface*. Two revisions are handed off. A0 is layout run r24, and B0 is an ECO of A0's routed
database of that run. They share the outline, the pins, the macros and the clock tree, while their timing views
differ. Every measured figure below names the run it comes from. Figures that rest on a path through an SRAM use
the kit's typical-only SRAM views and are estimates.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - 0.714 ns (1.4 GHz)
     - 10 ns
     - The channel bit clock divided by four in the analog front end.
   * - ``apb_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - The chip's APB clock, asynchronous to ``clk``.

The ``det_*`` and ``dec_*`` ports are timed to ``clk`` at the block's boundary. The detector and the consumer of
decoded data must therefore run on the same divided clock, or on its phase as it reaches this block. Any other
clock needs a synchronizer outside the block. The block needs no phase relation between ``clk`` and ``apb_clk``.


Clock latency
-------------

The chip's clock tree must deliver ``clk`` to the detector's and consumer's registers at the time at which the
block's tree delivers it to the block's own registers. The block's tree runs from the ``clk`` pin on the south
edge to every ``clk`` sink, SRAM clock pins included. The figures below are those of the routed and extracted tree
of A0 run r24, timed without the OCV derates (``make clock_segments`` on the finish step).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk``, routed tree of A0 run r24
     - Slow (SS)
     - Fast (FF)
     - Project limit
   * - Latest sink
     - 494.1 ps
     - 326.2 ps
     - 380 ps
   * - Earliest sink
     - 449.2 ps
     - 287.3 ps
     -
   * - Skew over all sinks
     - 44.9 ps
     - 38.9 ps
     - 60 ps
   * - Mean over the sinks
     - not measured
     - not measured
     -

B0 keeps A0's tree, which the ECO may not change and which the frozen check of B0's sign-off compares with A0's. The ECO's
own reading of the routed tree of B0 (ECO of A0 run r24, ``scripts/check_clock.py``) gives 442.5 to 487.2 ps at
the slow corner with a skew of 44.7 ps, and 282.9 to 321.8 ps at the fast corner with a skew of 38.9 ps. That
figure is the mean of early and late arrival with the derates, which understates the nominal figure at the slow
corner (*Clock insertion: segments and three attempts*, section Where the time goes), so it does not compare
directly with the table. A0's tree reads 487.1 and 321.8 ps the same way.

Insertion misses the project's limit of 380 ps at the slow corner, and the miss is open (*Kayagum-LDPC design
plan*, section Clock tree). The latency of ``apb_clk`` has not been measured.

The Liberty views carry the clock latency in their arcs, so a chip that times the block through them needs no
separate latency figure. A chip that times the block flat, with its netlist and SPEF, sees the block's tree
itself.


Port timing
-----------

Each budget is the share of the period used outside the block. It counts from the clock's arrival at a reference
register inside the block, the register whose clock arrival lies nearest the mean over all registers of that
clock at every corner (``-reference_pin`` of the port delays). The rest of the period is left to the path between
the pin and the port register, less the setup uncertainty of 21 ps. Hold is checked with no external delay and an
uncertainty of 5 ps in A0 and 10 ps in B0. The transition limit is 120 ps in A0 and 90 ps in B0. Cell and net
delays take derates of 5%, and SRAM delays 10%.

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 22 28

   * - Ports
     - Clock
     - Outside (max)
     - Outside (min)
     - Left inside the block
   * - ``det_*``
     - ``clk``
     - 285 ps
     - 0 ps
     - 429 ps
   * - ``dec_*``
     - ``clk``
     - 355 ps
     - 0 ps
     - 359 ps
   * - ``apb_*``
     - ``apb_clk``
     - 2.2 ns
     - 0 ns
     - 2.8 ns
   * - ``scan_*``, functional mode
     - the chain's
     - 30% of the period
     - 0
     - 70% of the period
   * - all, in shift
     - both
     - 3.0 ns (30%)
     - 0 ns
     - 7.0 ns

The budgets apply to inputs and outputs alike. Inside the block each port is timed with a ``BUFx4_ASAP7_75t_R``
driving it and a 4 fF load, and every port that switches has a BUFx4 buffer at the boundary. The reset and test
inputs are not timed against a clock in the functional mode. The whole sign-off run of A0 r24 passes slack in
both modes at every corner, with a worst setup slack of +14.8 ps and a worst hold slack of +7.7 ps.


Reset sequencing
----------------

``rst_n`` and ``apb_rst_n`` are active low. At power-up both are held low while both clocks run. They may be
released in either order, and later each may be asserted alone, at any time and asynchronously. The four-state
reset simulation of the final netlists releases ``apb_rst_n`` first and then ``rst_n``, asserts each alone and
both together, and passes on A0 and B0 of run r24 (``make reset_x``, ``make reset_x_b0``).

Each reset is released through a two-stage synchronizer in its own domain (``ldpc_reset_sync``), so its clock
must run while it is released and afterwards. The block's other registers have synchronous resets, and the
synchronizer keeps its domain in reset for at least two clock edges after the release, so a reset pulse needs no
minimum width beyond the clear pulse width of the synchronizer flops. Ready and valid outputs fall as soon as a
reset is asserted, without a clock edge, so the receiving logic sees no transfer from a block in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 32 22 32

   * - Alone
     - While asserted
     - Kept
     - After the release
   * - ``rst_n``
     - ``det_llr_ready``, ``det_ext_valid`` and ``dec_valid`` are low. Sectors in progress are abandoned without
       ``dec_last``. Gather buffers, scoreboard, window port, sector numbering, counters and STATUS are cleared.
     - CONFIG, the APB port and its status copies, SRAM contents (unused)
     - The domain leaves reset at the second (or third) ``clk`` edge and its ports open one cycle later.
       First-pass beats are dropped until a quarter-0 beat of column 0. Status reads give the copies from before
       the reset until the first handshake round.
   * - ``apb_rst_n``
     - ``apb_pready`` is low, so no transfer completes. CONFIG returns to 0x00000128 and the status copies read 0.
     - The ``clk`` domain, which decodes on with its latched settings
     - The domain leaves reset at the second (or third) ``apb_clk`` edge. A held transfer completes in its first
       access phase. Sectors use the reset values of CONFIG until it is written.

The *Kayagum-LDPC interface* (section Resets) gives the full effects. Software should write CONFIG after
``apb_rst_n`` is released and before the detector sends the first sector's LLRs, or the reset values (8
iterations, window K of 2, offset 1) apply to that sector.

The constraints bound the assertion up to the synchronizers. The way from a reset through the synchronizers'
asynchronous set to the outputs it forces low is not bounded, because timing does not follow that arc.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Path
     - Bound
     - Checked by
   * - ``rst_n`` to the clears of its synchronizer
     - one ``clk`` period
     - timing, functional mode
   * - ``apb_rst_n`` to the clears of its synchronizer
     - one ``apb_clk`` period
     - timing, functional mode
   * - ``rst_n`` to ``det_llr_ready``, ``det_ext_valid`` and ``dec_valid``
     - none
     - testbench and reset simulation, without delays
   * - ``apb_rst_n`` to ``apb_pready``
     - none
     - testbench and reset simulation, without delays
   * - Release of either reset
     - no hold requirement
     -

The whole sign-off run of A0 r24 read a recovery slack of +193.8 ps at SS from ``rst_n`` to its synchronizer. The
delay from a reset to the outputs it forces low has not been measured.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Side
     - Ports
     - Signal pins
   * - West
     - ``det_llr_*``, ``det_ext_*``
     - 479
   * - East
     - ``dec_*``
     - 131
   * - North
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - 83
   * - South, west end
     - ``clk``, ``test_mode``
     - 2
   * - South, east of the prior ring
     - ``scan_in``, ``scan_out``, with ``scan_en`` and ``rst_n`` in the middle
     - 66

The side of each interface follows the chip's data flow from the detector to the controller. The detector pins
lie on the west edge between the prior ring and the posterior macros, the decoded output pins at the middle of the
east edge and the APB pins on the north edge above the prior ring. ``clk`` enters 27 um from the south-west corner.
Placing ``apb_clk`` and ``apb_rst_n`` with the APB pins, ``test_mode`` beside ``clk``, and ``rst_n`` beside
``scan_en`` in the middle of the south edge is a decision of this block. ``rst_n`` left the south-west corner
because its paths to the forced-low outputs on the west and east edges missed by 141 ps from there (placement run
r1). Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, at least 4 um from
each corner.


Routing at the top
------------------

The block's core lies 4.32 um inside its outline on every side, and its signal pins sit on the outline. The
records derive no halo that the chip must keep around the block, and the chip's own spacing rules apply at its
edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Layers
     - Use inside the block
     - Chip wiring over the block
   * - M1 to M7
     - Cell pins and rails on M1, signals on M2 to M7 (clock trunk and upper levels on M6 and M7), supply rails
       on M2 and straps on M5 to M7
     - None. The block is a routing blockage on these layers.
   * - M8, M9
     - ``VDD`` and ``VSS`` straps, which are the block's supply pins
     - The chip grid connects to the straps. Other chip wiring keeps clear of them.

Sign-off's routing check takes M7 as the block's top signal layer.


Power and supply
----------------

The block has one supply domain with the pins ``VDD`` and ``VSS`` at a nominal 0.7 V. The pins are the M8 and M9
straps of the block's grid, which run over the whole core. The chip grid must connect to them over the whole
block. The whole sign-off runs of A0 (r19, r22 and r24) took the supplies at the M9 pin shapes, 46 of
``VDD`` and 47 of ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - every row
   * - M5
     - straps
     - 0.12 um
     - a ``VDD`` and ``VSS`` pair every 5.4 um
   * - M6
     - straps
     - 0.288 um
     - a pair every 5.4 um
   * - M7
     - straps
     - 0.544 um
     - a pair every 21.6 um
   * - M8, M9
     - straps and supply pins
     - 1.6 um
     - a pair every 10.8 um, 1.0 um between ``VDD`` and ``VSS``, 6.6 um between pairs
   * - M5 over the SRAMs
     - straps on the SRAMs' M4 supply stripes
     - 0.12 um
     - a pair every 5.4 um

The block's limit for static IR drop is 3% of the supply on each rail (21 mV at 0.7 V), measured from its M9
pins, with 3 mW for each SRAM macro (138 mW for the 46) and the standard cells at the activity of the workload
run. This is the whole budget of the block. The drop in the chip grid up to these pins adds to it, so the chip's
limit must leave room for both.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Run
   * - Power at the workload activity
     - 465.0 mW
     - whole sign-off run of A0 r24
   * - Static drop, ``VDD`` and ``VSS``
     - 1.22% and 1.12% (8.6 and 7.8 mV)
     - whole sign-off run of A0 r24
   * - Power and drop of B0
     - 465.0 mW, 1.22% and 1.12%
     - whole sign-off run of B0 r24

The SRAMs enter the power only as their Liberty views and the configuration's 3 mW a macro give it. The activity
comes from a simulation without cell delays, so glitch power is left out.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - Functional (mission)
     - 0
     - 0
     - The reset synchronizers are in the reset paths and every ``scan_out`` is held low.
   * - Scan shift
     - 1
     - 1
     - Every scan flop takes its scan input, the clock gates are open and ``rst_n`` and ``apb_rst_n`` act directly.
   * - Scan capture
     - 1
     - 0
     - The flops take their functional data, with the resets acting directly.

Both clocks run at 10 ns (100 MHz) in shift. In the chip's mission mode ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0. No constraints exist for capture, so capture has not been timed. The shift mode is
timed by the block's shift constraints and passes in the whole sign-off run of A0 r24.

There are 32 chains, each in one clock domain, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``. All
registers are scan registers except the reset synchronizers, and no chain ends on the first stage of a
synchronizer. Placement stitches the ``clk`` flops into chains 0 to 30 in a serpentine order over strips 10.8 um
wide and splits them evenly, so their lengths differ by one flop at most. Each ``scan_out`` is its chain's end
gated by ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Chains
     - Clock
     - Ports
     - Flops (stitch report of A0 run r24)
   * - 0 to 30
     - ``clk``
     - ``scan_in[30:0]``, ``scan_out[30:0]``
     - 1,157 in 11 chains, 1,158 in 20 chains
   * - 31
     - ``apb_clk``
     - ``scan_in[31]``, ``scan_out[31]``
     - 126
   * - All
     -
     -
     - 36,013

The lengths are those of the stitch report of A0 run r24 (``place/reports/scan_chains.tsv``). The 32 chains pass
the scan shift simulation at these lengths on A0 and B0 of r24 (``make scan_shift``, ``make scan_shift_b0``), and
B0 keeps A0's chains. A load of the
longest chain takes 1,158 cycles, 11.58 us at 10 ns.

In shift every input and output is timed at 3.0 ns (30%) against the reference register of its clock, as in the
section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Clock
     - Ports in shift
   * - ``clk``
     - ``scan_in[30:0]``, ``scan_out[30:0]``, ``scan_en``, ``test_mode``, ``rst_n``, ``det_*``, ``dec_*``
   * - ``apb_clk``
     - ``scan_in[31]``, ``scan_out[31]``, ``apb_rst_n``, ``apb_p*``


A0 and B0
---------

B0 is an ECO of A0's routed database of run r24 under a raised hold margin and a tighter transition limit. The
*B0 ECO* notes (``eco/README.rst``) describe it, and ``runs/signoff_r24.rst`` records its run. Flow figures are each
step's own reading after fill, at the revision's own limits unless marked.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (run r24)
     - B0 (ECO of A0 r24)
   * - Hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - Max transition
     - 120 ps
     - 90 ps
   * - Setup uncertainty, port budgets, clocks
     - as in the section Port timing
     - the same
   * - Cells added, resized, moved, removed
     -
     - 571, 676, 7, 0 (0.53% of the placed cells)
   * - Registers and clock gates added
     -
     - none
   * - Setup slack, slow corner (flow)
     - +3.9 ps
     - +3.7 ps
   * - Hold slack, fast corner (flow)
     - +7.6 ps (+2.6 ps at B0 limits)
     - +2.6 ps
   * - Data pins over 90 ps, slow corner (flow)
     - 193
     - 0
   * - Sign-off
     - whole run ``SIGNOFF PASS`` (28 checks), setup +14.8 ps, hold +7.7 ps
     - whole run ``SIGNOFF PASS`` (29 checks), setup +14.9 ps, hold +2.7 ps, worst slew 88.3 ps
   * - SLVT share, hold-buffer area
     - 15.59%, 1.73%
     - 15.69%, 1.73%
   * - Standard cells without taps
     - 236,276
     - 236,847

The ECO may add, resize or move at most 3% of the placed cells and add no register or clock gate. Sign-off's
frozen check holds B0's ports, logic, clock tree, pins, pin order and outline to A0's final DEF. Because B0 keeps
A0's clock tree, A0's routing step sizes up any tree buffer that drives a clock pin over 80 ps at the slow corner,
which leaves room for sign-off's reading of B0's clock pins, about 4 ps above the flow's on r22. The ECO repairs
data slew to 12% inside the limit, because sign-off's extraction reads up to 13% more slew than the ECO's on a
few long nets.


Hand-off views
--------------

``make views`` builds the views of each revision, A0 in ``build/ldpc_decoder/views`` and B0 in
``build/ldpc_decoder_b0/views``, from that revision's final database. None of them is committed. The views of A0
run r24 and of its B0 ECO were built and checked (``views_check.txt``: ``VIEWS PASS`` on both, 55 items each).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ldpc_decoder.gds``
     - The final layout after fill, merged from the final DEF with the kit's standard-cell layouts and the vias
       made from the LEF. Each SRAM instance is an empty abstract, a cell named after its macro
       (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram7_256x256``) with no shapes, because the kit has no
       layout of them. The chip's own merge must supply them. The merge fails on any other cell without a
       layout.
   * - ``ldpc_decoder.lef``
     - Abstract with the outline, the signal pins on M4 and M5, the ``VDD`` and ``VSS`` straps on M8 and M9 as
       pins, and an obstruction over the whole outline on each of M1 to M7. M8 and M9 carry no obstruction.
   * - ``ldpc_decoder.v``
     - Final netlist with the scan chains, the SRAMs as instances of the kit's ``fakeram`` cells. The fill and
       decap cells are left out of it.
   * - ``ldpc_decoder_slow.spef``, ``ldpc_decoder_fast.spef``
     - Parasitics extracted from the final layout. The kit's extraction rules hold one model, so both files come
       from it.
   * - ``ldpc_decoder_func.sdc``, ``ldpc_decoder_shift.sdc``
     - The block's constraints of each mode as the timer writes them, without ``set_driving_cell``, since at the
       top the real driver stands at each port.
   * - ``ldpc_decoder_slow.lib``, ``ldpc_decoder_fast.lib``
     - Liberty timing models of the block, the slow one at SS (0.63 V, 100 °C) and the fast one at FF.
   * - ``views_check.txt``
     - The LEF pins compared with the DEF, and the Liberty arcs of a few ports compared with the block's own
       timing at the same corner.

Each Liberty model is written in a session that loads only its own corner's libraries, because with several
corners loaded the fast model takes the slow clock-to-output. Each is written from constraints without
``set_driving_cell``, since a driving cell would be counted into every arc. The models carry the clock latency in
their arcs.

The models leave the clock uncertainty and the OCV derate of their delay arcs to the chip, while their setup and
hold arcs hold the block's derates. ``views_check.txt`` times 12 ports of the block alone with no outside delay
and no uncertainty, at each corner, and compares the model's arcs at zero input slew and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Arcs (A0 and B0 of run r24)
     - Model against the block's own timing
   * - Setup and hold of ``det_llr_data[0]``, ``det_llr_valid``, ``dec_ready``, ``det_ext_ready``,
       ``apb_pwrite``, ``apb_pwdata[0]``
     - equal within 0.1 ps at SS and FF
   * - Clock to output of ``det_llr_ready``, ``det_ext_data[0]``, ``dec_data[0]``, ``dec_valid``,
       ``apb_prdata[0]``, ``apb_pready``, with the chip's 5% derate applied to the model
     - 1.5 to 10.0 ps (up to 1.6%) earlier than the block at both corners, most at ``dec_data[0]`` at SS; the
       check allows 2 ps or 2%

The clock-to-output arcs are therefore up to 2% optimistic for setup at the chip and up to 2% pessimistic for
hold. The model also leaves out the constraints' exceptions with ``-through`` or ``-to`` (the reset bounds), as the
model writer warns, so those paths are timed without their bounds at the chip.

The port delays of the SDC views refer to a register clock pin inside the block (``-reference_pin``, the register
nearest the mean clock arrival), so they serve flat timing of the chip with the netlist and SPEF, where that
register's arrival is timed through the block's own tree.

Timing through the SRAMs rests on their typical-only views, derated by 10% in place of 5% at every corner, so
every figure with an SRAM path, in the views as in the records, is an estimate.
