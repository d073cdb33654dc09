A0 fourth pass
==============

The third whole sign-off run (r19, ``runs/signoff_a0_third.rst``) failed electrical on the ``test_mode`` net's
slew and on 16 ports without a buffer, and left the RTL check open on the operand macros' selects. The
four-state reset simulation, first run on r20 in this pass, read 12 scan outputs unknown after reset. This pass
mends all three, fixes the outline, and reworks the clock trunk. Two layout runs came of it, r21 and r22 (flow of
commit fae8cd2, 8 threads), which share synthesis and placement. Figures are at the slow corner unless marked.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Fault (report)
     - Cause
     - Change
   * - Slew of 333 ps on the ``test_mode`` net (electrical, r19)
     - The constraints hold ``test_mode`` by case analysis, so the flow's repair and its slew report passed over
       its net.
     - Every slew repair runs a second time with the case lifted. The route step counts pins over the limit with
       ``test_mode`` free as misses of its repair rounds, and the finish report gives their number.
   * - 16 ports without a buffer (electrical, r19)
     - The flow added no port buffers; repair had buffered the ports with long nets only.
     - Placement buffers every port (BUFx4, LVT) ahead of repair, and repairs keep them. The route step's rounds
       and the B0 ECO buffer any port that reaches logic again.
   * - ``ce_in`` and ``we_in`` of the eight operand macros differ (rtl, r19)
     - The check reads the unpacked ``enable [2][4]`` as two 4-bit words with quarter q in bit 3-q, and pairs
       the copies with the wrong quarter in its random runs (``runs/rtl_check.rst``).
     - The quarter index of the selects and addresses is packed (RTL of the operand store).
   * - 12 ``scan_out`` bits unknown after reset (four-state reset simulation, r20)
     - Those chains end on data registers without a reset value.
     - Each ``scan_out`` is its chain's end gated by ``test_mode`` (AND2), low in the functional mode as in the
       RTL.
   * - Outline moved with every netlist
     - The floorplan sized the core from the netlist it read.
     - The core and die are constants of the plan (504.576 x 332.64 um, die 513.216 x 341.28 um); the floorplan
       fails over 58% utilization.
   * - Trunk stage across the prior ring up to 200 um (clock segments)
     - The trunk's stops were taken from the extent of every instance named after the prior and posterior
       stores, standard cells included, so the buffer east of the ring stood between 153 and 229 um.
     - Stops from the macros alone, a buffer in the ring's middle channel, and the buffer east of the ring
       halfway to the tap's column.

The clock attempts of this pass (SLVT trunk, 0.288 um rule, leaves at 65 ps, a clock-path limit of 80 ps, an
H-tree with gate copies) are in ``runs/clock_insertion.rst``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r20
     - r21
     - r22
   * - Placement (estimated wires)
     - +23.7
     - -67.0
     - -67.0
   * - After the tree (setup / hold)
     - 
     - +2.7 / +6.8
     - -7.4 / +7.0
   * - Global route, after repair (setup / hold, overflow)
     - +2.2, 253
     - -1.4 / +7.8, 359
     - +0.4 / +8.9, 330
   * - After fill (setup / hold at FF)
     - +3.6 / +9.7
     - +0.2 / +10.3
     - +1.6 / +5.2
   * - Router violations
     - 0
     - 0
     - 0
   * - Bare ports, pins over the slew limit with ``test_mode`` free
     - 16, 1 (sign-off of r19)
     - 0, 0
     - 0, 0
   * - Clock insertion, latest sink, nominal (skew)
     - 486.5 (41.5)
     - 494.9 (46.9)
     - 488.1 (45.1)
   * - Clock pins over 85 ps
     - 6
     - 7
     - 4 (91.0)
   * - Cells without taps, SLVT share, hold-buffer area
     - 232,350
     - 231,604
     - 230,511, 14.6%, 1.86%
   * - Design area (um²)
     - 103,441
     - 
     - 103,106

The netlist of r22 is proved equal to the RTL (``make equivalence``, EQUIVALENT), the floorplan check passes on
its placement, and the scan shift (32 chains) and four-state reset simulations pass on its final netlist.

Placement reads -67.0 ps against the bar of -36 ps. The path runs from ``u_prior.data_row[8]`` through a chain of
17 repair buffers, one of them an HB1xp67 delay cell at 172 ps of slew, to ``u_window.g_difference[1]``. Repair
after the tree closed it, but the bar is missed at placement and is listed. Placement without the placer's own
repair passes (``-keep_resize_below_overflow 0``) was tried on the netlist before the packed selects: 236,195
cells after the tree against about 246,000 in r20, but -21.2 ps after the tree against +3.3 ps, so it was not
taken.

Repair cells by cause on r22 (``scripts/count_added_cells.py``, synthesis to final): 53,136 buffers that
timing-driven placement keeps from its own repair (20.8% of the synthesized area), 26,391 of setup repair, 13,141
hold buffers, 6,535 of slew repair, 2,770 clock-tree cells and 2,220 rebuilt gates. The placer's share is about
the same as in r20 (55,412, ``runs/repair_cells.rst``).

Not run in this pass: a whole sign-off run on r21; the early sign-off run on r22's placed DEF.
