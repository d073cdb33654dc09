B0 ECO on A0's routed database
==============================

The current B0 is the ECO of A0 run r23 (last section). The sections before it record the ECO of earlier runs.

B0 of A0 run r18
----------------

``flow/eco_b0.tcl`` (``make eco_b0``) ran on the A0 database of run r18 (``runs/a0_second_pass.rst``) with
the B0 constraints: hold uncertainty 10 ps and max transition 90 ps at both corners. Each round repairs slew
and hold on the global routes, repairs setup to zero slack, legalizes only new and resized cells, and reroutes
the nets whose pins changed. It took two rounds and about six minutes at 8 threads.

.. code-block:: text

   cells_added 196
   cells_resized 233
   cells_moved 1
   cells_removed 0
   cells 231330
   changed_pct 0.19
   registers_and_clock_gates 36127 (A0 36127)
   rounds 2
   nets_rewired 699
   router_violations 0

.. list-table::
   :header-rows: 1

   * - Corner, figure
     - A0 layout, B0 constraints
     - B0
   * - slow, setup slack
     - -2.2 ps
     - +5.7 ps
   * - slow, hold slack
     - +17.4 ps
     - +17.4 ps
   * - fast, hold slack
     - -1.3 ps
     - +4.2 ps
   * - slow, data pins over 90 ps
     - 229
     - 0
   * - fast, data pins over 90 ps
     - 10
     - 0
   * - clock pins over 90 ps, either corner
     - 0
     - 0

The change bar holds with room: 430 cells of 231,330 (0.19% against 3%), no register or clock gate added. The
estimate on A0 (``finish/reports/b0_estimate.txt``: 3 endpoints under 10 ps of hold slack and 139 nets over
90 ps of slew) pointed at a few hundred cells. A first version of the ECO aimed its setup repair at A0's own
worst slack and left A0's one miss at -1.7 ps; the ECO now aims at zero, and closes it.

Clock of the routed tree, from the ECO's arrivals (``scripts/check_clock.py``; the tree is A0's): insertion
425.8 to 482.5 ps at the slow corner (skew 56.8 ps) and 261.7 to 306.0 ps at the fast corner (skew 44.3 ps).
Insertion misses its 380 ps as in A0. SLVT share 16.65% of cells and hold buffers 1.97% of the cell area
(``scripts/check_cells.py``).

Sign-off of some checks on r18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 has had no whole sign-off run. A run of lock, frozen, placement, routing, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions (``--only``, its own folder) went beside the whole run of A0. The
lines it had printed when the session landed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 550 s
   PASS  frozen       6 of 6 items passed, 741 s
   PASS  parasitics   3 of 3 items passed, 5652 s
   FAIL  slack        43 of 45 items passed, 5660 s
           fail hold/func/FF: -0.004011 ns (at least 0), u_message.sign_write_data[76]$_DFF_P_/QN to
           u_message.g_sign_bank[4].u_sram.u_macro/wd_in[76]; 2 of 82021 endpoints miss, by 0.006283 ns in all
           fail hold/shift/FF: -0.004011 ns (at least 0), ...
   PASS  corners      11 of 11 items passed, 5665 s

The frozen check holds ports, logic, clock tree, pins, pin order and outline to A0's. Hold misses by 4.0 ps on
two ends at a sign macro's write data, where the ECO's own reading gave +4.2 ps: the ECO pads hold to 2 ps over
the 10 ps uncertainty, and sign-off reads the macro's typical-only view with its own derate. A wider hold
margin on paths into the macros is the fix; it is not made.

B0 of A0 run r19
----------------

Three changes to the ECO came first. Its hold repair holds the SRAM inputs 10 ps above the B0 limit, since
sign-off read hold into a sign macro 8.5 ps below the ECO on r18. It repairs slew a second time with
``test_mode`` free: the constraints hold ``test_mode`` at 0, so the flow's timing passes over its net and its
slew report is silent there, but sign-off judges every net. On A0 r19 sign-off read 333 ps (SS) at
``load_slew214263/A`` on the way from ``test_mode`` to the east reset bypass, where a weak buffer
(``load_slew204794``, HB1xp67) drives 15 fF; with the case analysis lifted the flow reads the same pins (372 ps,
and four bypass inputs at 120.6 to 136.5 ps). And its first round puts a BUFx4 beside each of the 16 ports
whose nets reach logic directly (``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``dec_ready``,
``apb_prdata[6]``), which sign-off's electrical check of A0 r19 found. With the port buffers, three rounds ended
at -8.6 ps on a posterior write-data path that the third round's routes had lengthened, so the ECO may now take
five. The slack of its rounds went -6.7, -1.4, -8.6, -22.4 and +2.2 ps (slow corner), so the rounds do not
converge steadily, and the last one happened to end clean.

.. code-block:: text

   cells_added 416
   cells_resized 419
   cells_moved 3
   cells_removed 0
   cells 230478
   changed_pct 0.36
   registers_and_clock_gates 36187 (A0 36187)
   rounds 5
   nets_rewired 1338
   router_violations 0

.. list-table::
   :header-rows: 1

   * - Corner, figure
     - A0 r19, B0 constraints
     - B0
   * - slow, setup slack
     - +2.2 ps
     - +2.2 ps
   * - slow, hold slack
     - +18.6 ps
     - +18.6 ps
   * - fast, hold slack
     - +0.6 ps
     - +2.3 ps
   * - slow, data pins over 90 ps
     - 279
     - 0
   * - fast, data pins over 90 ps
     - 8
     - 0
   * - pins over 90 ps with ``test_mode`` free, either corner
     - not counted
     - 0
   * - ports that reach logic with no buffer
     - 16
     - 0

The last row comes from a one-off count over the final netlists (every port net whose loads are not all buffers or inverters), not from sign-off and not a committed check. The final netlist holds
230,432 standard cells (``scripts/check_cells.py``: SLVT 16.67%, hold buffers 1.93% of the cell area). The tree
is A0's: insertion 427.7 to 473.5 ps at the slow corner (skew 45.8 ps).

Sign-off of some checks of B0 on r19: two runs were started beside the whole run of A0 and stopped by hand
when the machine's memory ran short. A third, after the whole run, passed lock, placement and frozen (6 of 6
items: ports, logic, clock tree, pins, pin order, outline) and had finished two of its six timing sessions
when it was stopped, because B0 was by then rebuilt on r20. Read from those sessions' reports: setup +2.5 ps
(func, SS, ``dec_ready`` to ``u_output.beat[80]``), hold +18.1 ps (func, SS) and +9.4 ps (shift, TT), and three
clock pins of A0's tree over the 90 ps limit at SS (95.3 ps at ``clkbuf_3_0__f__045719_/A``); the
``test_mode`` net no longer appears. The fast-corner sessions, where the SRAM hold margin counts, had not run.

B0 of A0 run r20
----------------

The same ECO on r20 (``runs/a0_third_pass.rst``) took five rounds and changed 0.25% of the cells (265 added,
310 resized, 12 moved, none removed, of 232,661), no register or clock gate. It buffered 19 bare ports, yet by the same one-off count two ports (``dec_data[0]``, ``dec_data[2]``)
reach logic again in its final netlist, which no round checked. Its
own reading after fill: setup +4.9 ps, hold +4.7 ps (FF), no data pin over 90 ps with ``test_mode`` held or
free, and three clock pins of A0's tree over 90 ps at the slow corner (99.6 ps at
``clkbuf_leaf_223_clk_tap_net/A``, 92.6 and 90.2 ps), which the ECO may not change; A0 had one. SLVT share
16.05%, hold buffers 2.18% of the cell area (``scripts/check_cells.py``). Sign-off has not read it.

B0 of A0 run r22
----------------

A0 now buffers every port and repairs the ``test_mode`` net in its own flow (``runs/a0_fourth_pass.rst``), and
the ECO takes the same procedures, counts a bare port as a miss in every round and reports both figures. On r22
it changed 0.29% of the cells (311 added, 360 resized, 1 moved, none removed, of 230,868), no register or clock
gate, and buffered no port, since none was bare. After its first round the only miss left was one clock pin of
A0's tree, so rounds 3 to 5 changed nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (ECO's own reading, B0 limits)
     - A0 r22
     - B0
   * - slow, setup slack
     - +1.6 ps
     - +1.6 ps
   * - fast, hold slack (SRAM margin taken off)
     - +0.2 ps
     - +2.2 ps
   * - slow, data pins over 90 ps
     - 232
     - 0
   * - clock pins over 90 ps
     - 1
     - 1 (91.1 ps)
   * - pins over 90 ps with ``test_mode`` free
     - 
     - 1 (the same clock pin)
   * - bare ports
     - 0
     - 0

The clock pin is ``clkbuf_3_6__f__045719_/A`` of A0's tree, which the ECO may not change. The final netlist holds
230,822 standard cells without taps (``scripts/check_cells.py``: SLVT 14.69%, hold buffers 1.86% of the cell
area), and its tree is A0's: 434.6 to 481.2 ps at SS by the mean of early and late arrival, skew 46.6 ps
(``scripts/check_clock.py``). The scan shift simulation passes on all 32 chains and the four-state reset
simulation on its 1,525 checks (``make scan_shift_b0``, ``make reset_x_b0``). Sign-off has not read this B0: the
whole run of A0 r22 held the machine.

B0 of A0 run r23
----------------

``make eco_b0`` on A0 run r23 (``runs/a0_fifth_pass.rst``), built from an empty build folder with the flow of
commit 5d56106. Each round now takes the fill and decap cells out before its repairs and puts them back ahead of
its detailed route. Two rounds, 5 minutes at 8 threads.

.. code-block:: text

   cells_added 360
   cells_resized 396
   cells_moved 3
   cells_removed 0
   cells 226988
   changed_pct 0.33
   registers_and_clock_gates 36187 (A0 36187)
   rounds 2
   nets_rewired 1283
   router_violations 0

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (ECO's own reading, B0 limits)
     - A0 r23
     - B0
   * - slow, setup slack
     - +14.3 ps
     - +14.2 ps
   * - fast, hold slack (SRAM margin taken off)
     - +4.2 ps
     - +4.2 ps
   * - slow, data pins over 90 ps
     - 235
     - 0
   * - fast, data pins over 90 ps
     - 6
     - 0
   * - clock pins over 90 ps, either corner
     - 0
     - 0
   * - pins over 90 ps with ``test_mode`` free
     - 
     - 0
   * - bare ports
     - 0
     - 0

The first round left two data pins over 90 ps at the slow corner (98.4 ps at worst) and two more with
``test_mode`` free, which the second round mended. The final netlist holds 226,942 standard cells without taps
(``scripts/check_cells.py``: SLVT 15.28%, hold buffers 1.56% of the cell area).

