Kayagum-LDPC integration notes
==============================

``ldpc_decoder`` is delivered as a hard macro with 46 SRAM macros inside, signal routing on M1 to M7 and supply
pins on M8 and M9. Its ports and registers are specified in the *Kayagum-LDPC interface*. A0 and B0 share the
outline, the pins, the macros and the clock tree topology, so one LEF serves both revisions, while their timing
views differ.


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


Reset sequencing
----------------

``rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time and in any order, asynchronously. Each
is released through a two-stage synchronizer in its own domain, so its clock must run while it is released and
afterwards. The block's registers have synchronous resets, and the synchronizer keeps its domain in reset for at
least two clock edges after the release, so a reset pulse needs no minimum width beyond the clear pulse width of
the synchronizer flops. Ready and valid outputs fall as soon as a reset is asserted, without a clock edge, so the
receiving logic sees no transfer from a block in reset. Each domain may be reset alone, with the effects given in
the *Kayagum-LDPC interface*.

The constraints bound the paths from the reset inputs as follows. With the output budgets of the section Port
timing, an output forced low reaches the receiving register within one period of the assertion. The release has
no hold requirement, because it passes through the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Bound
   * - ``rst_n`` to the clear of its synchronizer
     - one ``clk`` period
   * - ``rst_n`` to ``det_llr_ready``, ``det_ext_valid`` and ``dec_valid``
     - one ``clk`` period less the output's budget
   * - ``apb_rst_n`` to the clear of its synchronizer
     - one ``apb_clk`` period
   * - ``apb_rst_n`` to ``apb_pready``
     - one ``apb_clk`` period less the output's budget

CONFIG keeps its value through ``rst_n`` alone. The first sector after reset latches CONFIG when it starts, so
software should write CONFIG before the detector sends the first sector's LLRs, or the reset values
(8 iterations, window K of 2, offset 1) apply to that sector.


Port timing
-----------

Each budget is the share of the period used outside the block. It counts from the mean arrival of the clock at
the block's port registers, at every corner. The rest of the period is left to the path between the pin and the
port register, less the setup uncertainty of 21 ps. Hold is checked with no external delay and an uncertainty of
5 ps in A0 and 10 ps in B0. The transition limit is 120 ps in A0 and 90 ps in B0.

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
   * - all, in shift
     - both
     - 3.0 ns (30%)
     - 0 ns
     - 7.0 ns

The budgets apply to inputs and outputs alike. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a
4 fF load, and each port that switches has a buffer at the boundary. The chip must balance the clock of the
detector's and consumer's registers to the mean arrival at this block's port registers, which the Liberty view
reports. The reset and test inputs are not timed against a clock in the functional mode.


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
``scan_en`` in the middle of the south edge is a decision of this block. ``rst_n`` sits in the middle so that it
reaches the forced-low outputs on the west and east edges within their bounds. Signal pins are on M4 on the west
and east edges and on M5 on the north and south edges.


Power
-----

The supply pins are the block's M8 and M9 straps, ``VDD`` and ``VSS``. The chip grid must connect to them over the
whole block, and chip wiring over the block must keep clear of them. The block is a routing blockage on M1 to M7.

The block's sign-off limit for static IR drop is 3% of the supply on each rail, measured from its M8 and M9 pins,
with 3 mW for each SRAM macro (138 mW for the 46) and the standard cells at the activity of the workload run. The
drop in the chip grid up to these pins adds to the block's 3%, so the chip's limit must leave room for both.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Functional
     - Scan test
   * - ``test_mode``
     - 0
     - 1, which bypasses the reset synchronizers, so ``rst_n`` and ``apb_rst_n`` act directly.
   * - ``scan_en``
     - 0
     - 1 in shift, which opens the clock gates, and 0 in capture.
   * - ``scan_in[31:0]``
     - unused
     - One input a chain.
   * - ``scan_out[31:0]``
     - not used
     - One output a chain.

There are 32 chains, each in one clock domain. Chain 31 is in ``apb_clk`` and chains 0 to 30 are in ``clk``, and
chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Both clocks run at 10 ns in shift, and all ports are timed
at 30% of the period. All registers are scan registers except the reset synchronizers, and no chain ends on the
first stage of a synchronizer. In the chip's mission mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0
and ``scan_out`` is not used.


Hand-off views
--------------

Each revision is handed off with these views, built by the repository's Makefile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - The routed block with the SRAM macro layouts merged.
   * - LEF
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` on the M8 and M9 straps, blockage of M1 to M7.
   * - Liberty
     - Timing model of the ports at the slow corner (0.63 V, 100 °C) for setup and the fast corner for hold,
       with the clock latency to the port registers.
   * - Netlist
     - Verilog of the final layout with scan chains, SRAMs as instances of the kit's ``fakeram`` cells.
   * - SPEF
     - Parasitics extracted from the final layout, for flat timing of the chip.
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes.

The SRAM models of the ASAP7 kit have a typical view only, so timing through them is derated at the other
corners, and figures that rest on them are estimates.
