Placement bar: delay cells in setup repair
==========================================

A0 run r22 reads -67.0 ps at placement against the bar of -36 ps (``runs/a0_fourth_pass.rst``). Its worst path
runs from ``u_prior.data_row[8]`` to ``u_window.g_difference[1].stored[79]`` through 17 repair cells, and one of
them is a delay cell:

.. code-block:: text

     8   11.23   47.51   42.61  303.24 ^ rebuffer102205/Y (BUFx3_ASAP7_75t_SL)
     6   10.69  172.35   99.83  403.07 ^ rebuffer102206/Y (HB1xp67_ASAP7_75t_SL)
     1   10.16   70.27   83.79  486.86 ^ _173987_/Y (AO32x2_ASAP7_75t_SL)

The HB cells are the kit's hold buffers, slow on purpose, and the placement step's repairs take them as plain
buffers because the libraries bar only the weakest sizes (``xp33``, ``x1p``). r22's placed netlist holds 5,514
of them, all from the placer's timing-driven repair and the setup repair that follows it, since no hold repair
runs before the clock tree.

Experiment E1
-------------

One change on r22's grid database, at eight threads: ``set_dont_use`` on every HB cell in the placement step,
ahead of global placement. The later steps are sessions of their own that read the libraries afresh, so hold
repair after the clock tree keeps the delay cells. Figures are those of the placement step's own reports on
estimated wires, slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r22
     - E1
   * - Worst setup slack (placement)
     - -67.0 ps
     - +14.9 ps
   * - Worst hold slack (placement)
     - +27.5 ps
     - +27.3 ps
   * - Worst setup slack, global routes
     - -131.0 ps
     - -110.4 ps
   * - Total negative slack, global routes
     - -7,676.8 ps
     - -3,141.0 ps
   * - Global route overflow
     - 15,142 tracks in 128 squares
     - 15,471 tracks in 131 squares
   * - HB cells in the placed netlist
     - 5,514
     - 0
   * - Cells in the placed netlist
     - 238,219
     - 235,901
   * - Design area at placement
     - 101,067 um²
     - 100,968 um²

E1 passes the bar with 51 ps to spare and leaves 2,318 fewer cells, with congestion unchanged within 2%. The
worst path at placement is now the reset bound from ``rst_n`` (+157.3 ps), and no ``clk`` path is negative.

Through the flow
----------------

A second start in its own build folder, with the landed scripts of commit b2c0ac3 and only this change, went
through the clock tree, routing and fill at eight threads while a partial sign-off run of B0 shared the machine
(so its stage times, 28 minutes in all, are not comparable with r22's 13). Figures are each step's own reading,
slow corner for setup and fast for hold, after fill unless marked; cell counts without taps
(``scripts/check_cells.py``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r22
     - E1
   * - Setup slack after the clock tree (estimates)
     - -7.4 ps
     - +1.4 ps
   * - Setup slack, routing step
     - +2.3 ps
     - +4.3 ps
   * - Setup slack after fill
     - +1.6 ps
     - +4.3 ps
   * - Hold slack after fill
     - +5.2 ps
     - +6.6 ps
   * - Router violations, bare ports, pins over the limit with ``test_mode`` free
     - 0, 0, 0
     - 0, 0, 0
   * - Cells, cell area
     - 230,511, 32,232.4 um²
     - 229,851, 32,823.2 um²
   * - SLVT share of the cells
     - 14.60%
     - 20.00%
   * - Hold buffers over cell area
     - 1.86%
     - 2.28%
   * - Clock insertion, mean of early and late with derates (SS)
     - 434.6 to 481.1 ps
     - 431.6 to 481.5 ps

E1 keeps every gain through the flow and routes clean. The price is in the cells' threshold voltage: without the
delay cells, repair meets the same paths with faster cells, so the SLVT share rises by 5.4 points (still under
its cap of 25%) and cell area by 1.8%. Leakage and power were not measured.

The B0 ECO on E1's final database (``make eco_b0`` in the same folder) changed fewer cells but left far more clock
pins of A0's tree over B0's limit of 90 ps, which the ECO may not mend:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - B0 figure (ECO's own reading)
     - ECO of r22
     - ECO of E1
   * - Cells added, resized, moved
     - 311, 360, 1 (0.29%)
     - 213, 264, 3 (0.21%)
   * - Setup slack (SS), hold slack (FF)
     - +1.6 ps, +2.2 ps
     - +4.3 ps, +2.9 ps
   * - Clock pins over 90 ps, slow corner
     - 1 (worst 91.1 ps)
     - 14 (worst 96.6 ps)
   * - Clock pins over 90 ps, fast corner
     - 0
     - 1 (90.0 ps)

The placement moves the registers, and with them the leaves of the tree, whose routed slew the tree builder does
not bound (it holds 65 ps on its estimates). So E1 alone would turn one clock-pin miss of B0 into fifteen. It is not
taken into the flow: the next layout run needs it together with a bound on the routed slew of A0's clock pins.

A third start (E3) added that bound by sizing to the routing step of E1: each repair round on the routed wires
counted the clock pins over 85 ps at the slow corner and took the driver of each such net one buffer size up. The
first round found 40 pins over 85 ps, all on three nets of the gated clock ``_045603_``, and each of the three
drivers (``clkbuf_3_1__f__045603_``, ``clkbuf_3_2__f__045603_``, ``clkbuf_3_4__f__045603_``) is already a
``BUFx24_ASAP7_75t_SL``, the largest buffer. The slew lies in the wires of those nets, so sizing cannot mend it; the
tree needs smaller leaf clusters or more buffers at that level. E3 was stopped after routing and is not in the flow.

Taken in run r23
----------------

Run r23 takes E1 with two further changes (``runs/a0_fifth_pass.rst``): the tree aims its pins at 70 ps on its
estimates instead of 80, which gives the wide gated trees more buffers, and each routing round sizes up a tree
buffer that drives a clock pin over 80 ps once routed. Its placement reads +14.9 ps, as in E1. Routed, one clock
pin reads over 80 ps (81.7 ps, behind a BUFx24 of ``_045603_``) and none over 85 ps, and B0's ECO of it leaves no
clock pin over 90 ps in its own reading.

Not done
--------

A first start through the flow was killed by the kernel for memory at placement, because a whole sign-off run of
B0 shared the machine. E1 has had no sign-off run, no clock segment report and no power figure.
