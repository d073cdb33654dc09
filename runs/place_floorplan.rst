Placement runs r1 to r7: the lane band and the macro arrangement
================================================================

All runs used 8 threads, ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``, ``flow/pdn.tcl`` and
``flow/place.tcl``. Figures are the placer's own estimates at the slow corner (scan flops, clock gates,
5% derates and uncertainty in, ideal clocks). The macro views are typical-only, so every figure that
includes an SRAM path is an estimate.

r1, first candidate of the plan
-------------------------------

The plan's arrangement (prior ring as four stacks of three on the west edge, posterior store as a north
tier of two rows of ten, operand store and the sign and minima macros as two south rows) left a lane band
112.6 um tall. Global routing put 25% of the die over capacity, with a peak of 199% in the band, and the
slack estimate after global routing was -876 ps. 7,551 signal nets crossed the band's middle against
2,345 M4 and 1,759 M6 tracks. The placer also mixed the two lane halves: lanes k and k+64 sat together, so
both local rotates spread over the whole band. The worst placed paths (-141 ps) ran from ``rst_n`` at the
southwest corner to the outputs it forces low, so ``rst_n`` moved to the middle of the south edge.

r2 and r3, lane halves held apart (rejected)
--------------------------------------------

Placement regions for the two halves stopped the global placer (GPL-0303): a region takes its rows from
every other cell. Seeding the halves in lane order and placing incrementally made every figure worse
(49% of the die over capacity, -573 ps after global routing), because the band is short of horizontal
tracks whatever the lane order. Both were dropped.

r4 and r5, the arrangement that was kept
----------------------------------------

r4 stacked the operand pairs at the two ends of the south tier with the sign and minima pairs between,
which lowered the south tier from 130.8 to 93.6 um and raised the band to 149.8 um (5,460 instead of 4,104
M4 and M6 tracks across the middle). The overflow fell, but the peak stayed at the northwest neck, where
the three-high ring rose above the bottom of the north tier and left a 9 um gap. r5 stood the ring as six
stacks of two in the southwest corner and let the north tier run over the full width.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r4
     - r5
   * - Nets across the middle
     - 7,551
     - 7,208
     - 6,909
   * - Die over capacity at global routing, peak
     - 25%, 199%
     - 18%, 204%
     - 9%, 136%
   * - Worst slack at placement
     - -141 ps
     - -131 ps
     - -32 ps
   * - Static drop VDD, VSS (default activity)
     - 3.14%, 2.63%
     - 1.45%, 1.42%
     - 1.09%, 1.24%

The M6 straps were tightened from 10.8 to 5.4 um after r1, because 10.8 um gave 3.1% of drop.

r7, first full-size RTL on the kept arrangement
-----------------------------------------------

Netlist of 144,311 cells, core 509.76 x 336.96 um at 56.0% (cells at scan size plus macros over the core).
Worst slack at placement -34.0 ps against the bar of -36 ps, -135 ps on the global-route estimate, hold
+7.3 ps with ideal clocks, no unconstrained endpoint. 4,464 nets crossed the middle (x 258.95 um). Global
routing reported only gcell edges over the derated capacity, each with free tracks. The worst paths were
``u_gather.refresh_column`` to ``u_window.touched_seen`` (-34 ps), ``det_ext_ready`` into the window
port's beat entries (-29 ps) and a prior macro's read data into the R2 register (-19 ps). The first two
were re-pipelined in the RTL.
