A0 fifth pass
=============

Run r22 passed A0's whole sign-off run, but B0 of r22 had none to a verdict. Its frozen check loads A0's layout
beside B0's, 2.13 million instances each, and the run was killed for memory at 42.4 GB. Three clock pins of A0's
tree also read over B0's 90 ps (``runs/signoff_b0_first.rst``). This pass cuts the instance count, bounds the
routed slew of the clock pins, and takes experiment E1 (``runs/placement_bar.rst``) into the flow. Run r23 is
the flow of commit 5d56106 at eight threads, built from an empty build folder by ``make signoff`` in a clean
clone. A first trial of the same flow with an 85 ps bound in routing (commit 82e3e4a) gave the
same figures up to routing. Figures are at the slow corner unless marked.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Fault
     - Cause
     - Change
   * - 1,875,164 fill instances in r22, 88% of the layout's instances
     - Fill went in after routing with the two narrowest plain fillers only (one and two sites), because the
       decap cells carry M1 shapes that the router had not seen.
     - The rows are filled ahead of detailed routing, decap cells first (``DECAPx10`` to ``DECAPx1``, then
       ``FILLER`` and ``FILLERxp5``, each threshold voltage), so the router routes around them. Every repair
       round of the routing step and of the B0 ECO takes the fill out and puts it back before its detailed
       route. Netlists are written without fill.
   * - Placement at -67.0 ps against the bar of -36 ps
     - Placement repair took the kit's HB hold cells as plain buffers.
     - ``set_dont_use`` on the HB cells in the placement step (E1).
   * - Clock pins of A0's tree over 90 ps in B0's sign-off (up to 95.0 ps)
     - The tree builder bounds the pins at 80 ps on its estimates only, and wide level-3 nets of two gated
       clocks were wire-limited behind the largest buffer.
     - The tree aims at 70 ps on its estimates, which gives those trees more buffers. Each routing round sizes
       up a tree buffer that drives a clock pin over 80 ps on the extracted wires.

In the first trial, the only routed clock pin over 85 ps was ``clkbuf_5_13__f_clk_sram_net/A`` at 94.0 ps. Its
driver was a BUFx8 with three loads spread over 150 um (33.2 fF of wire). Sized to BUFx12f, it read 84.7 ps.
Sign-off read B0's clock pins of r22 up to 3.9 ps above the flow's own figure, so the bound was set to 80 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r22
     - r23
   * - Placement (estimated wires, setup / hold)
     - -67.0 / +27.5
     - +14.9 / +27.3
   * - After the tree (setup / hold)
     - -7.4 / +7.0
     - +2.0 / +6.9
   * - Global route, after repair (setup / hold, overflow in tracks)
     - +0.4 / +8.9, 330
     - -19.6 / +9.3, 24
   * - After fill (setup / hold at FF)
     - +1.6 / +5.2
     - +14.3 / +9.2
   * - Router violations, bare ports, pins over the limit with ``test_mode`` free
     - 0, 0, 0
     - 0, 0, 0
   * - Clock pins over 80 ps, over 85 ps (flow's reading)
     - 
     - 1 (81.7 ps), 0
   * - Clock insertion, earliest to latest sink, midpoint of early and late arrival (skew)
     - 434.6 to 481.1 (46.5)
     - 425.7 to 479.5 (53.8)
   * - Cells without taps, SLVT share, hold-buffer area
     - 230,511, 14.6%, 1.86%
     - 226,582, 15.2%, 1.56%
   * - Cell area, design area (um²)
     - 32,232.4, 103,106
     - 31,844.6, 102,718
   * - Instances in the final DEF, fill among them
     - 2,126,944, 1,875,164
     - 614,227, 365,881
   * - Final database
     - 924 MB
     - 574 MB
   * - B0: cells added, resized, moved
     - 311, 360, 1 (0.29%)
     - 360, 396, 3 (0.33%)
   * - B0: setup (SS), hold (FF), clock pins over 90 ps (ECO's reading)
     - +1.6, +2.2, 1 (91.1 ps)
     - +14.2, +4.2, 0

The clock figures come from ``scripts/check_clock.py`` on the finish step's arrivals, each sink at the midpoint of
its early and late arrival with the derates (which reads 7 ps under the nominal figure of ``make clock_segments``
on r22), and
the cell figures from ``scripts/check_cells.py``. The clock-pin counts were read in a session of their own on the
final database and its slow-corner parasitics, with the limit set to 80 ps.

The clock pin left over 80 ps, ``clkbuf_leaf_49__045603_/A`` at 81.7 ps, is the farthest of 13 leaf buffers on
one net of the gated clock ``_045603_`` (68.5 fF, 38.1 fF of it wire). Its driver ``clkbuf_3_4__f__045603_`` is a
BUFx24, the largest buffer, so both rounds left it as it was. The skew rose by 7 ps and stays inside the 60 ps
limit. The placement took 203 s and routing 511 s, since both routing rounds now run.

Not run in this pass: ``make equivalence`` and the early sign-off run on r23. The whole sign-off runs of A0 and B0
are those of the release run.
