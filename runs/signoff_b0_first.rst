Whole sign-off runs of B0
=========================

B0 is the ECO of A0 run r22. The layout was rebuilt on a new machine from commit 53ec28d's flow: A0 came out
equal to r22 (setup +1.6 ps, hold +5.2 ps after fill, 0 bare ports, 0 pins over the limit with ``test_mode``
free), and the ECO equal to r22's B0 (311 cells added, 360 resized, 1 moved, 0.29%, setup +1.6 ps, hold +2.2 ps,
one clock pin of A0's tree at 91.1 ps). Stage times on this machine at eight threads: synthesis 31 s, floorplan,
scan swap and grid 7 s, placement 163 s, clock tree 156 s, routing 318 s, finish 131 s, B0 ECO about 270 s.

Three whole runs of B0 (``make signoff_b0``, ``signoff run signoff/ldpc_decoder_b0.toml``) were started on this
layout with the configuration of commit b2c0ac3 (no row for B0 in ``signoff/pending`` but the project's own), and
none reached a verdict.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - Start
     - ``-j``
     - Beside it
     - End
   * - 10:51
     - 8
     - a placement experiment and the clock segment report (eight threads each), the views and the floorplan
       picture
     - stopped at 11:11, after the RTL check ended in ``ERROR``: ``read_slang: yosys had not finished after 15
       minutes``. The kernel had also killed the experiment for memory.
   * - 11:12
     - 8
     - nothing
     - stopped at 11:45, after the RTL check ended in ``ERROR``: the kernel killed its ``read_slang`` yosys at 19.1
       GB while the mutants' proof (another yosys) and the run's own process held most of the rest
   * - 11:45
     - 4
     - nothing; the run's own process was kept out of the kernel's choice and the mutants' proof offered first
       (``oom_score_adj`` -800 and 1000)
     - killed by the kernel at 12:24 (2,328 s), when the run's own process had grown to 42.4 GB
       (``signoff_runs.tsv``). The mutants' proof had been killed at 11:56 at 16.9 GB, and the RTL check's yosys
       had ended at 22.8 GB.

The third run printed these checks before it was killed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 173 s
   PASS  size         2 of 2 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  structure    7 of 7 items passed, 364 s
   PASS  bench        16 of 16 items passed, 365 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 1136 s
   PASS  crossings    6 of 6 items passed, 1698 s

Cause
-----

The machine has 47 GB. The whole run of A0 r22 peaked at 39.4 GB in its own process. B0's run adds the frozen
check, which reads A0's final DEF beside B0's, and each DEF holds 2.12 million instances, 1.89 million of them fill
(``runs/signoff_duration.rst``). The own process passed A0's peak within 40 minutes and was still growing. Fewer
threads do not help, since the process that outgrew the machine is the run's own. The first run also shows that a
load beside a whole run stretches the RTL check's yosys past its time-out.

The fill is the part of the instance count that the flow can cut without touching the logic: the finish step
fills with the two narrowest plain fillers only. Filling with the kit's wider cells ahead of detailed routing, so
that the router sees their M1, is the change planned for the next layout run, together with the placement change
of ``runs/placement_bar.rst``. It needs the B0 ECO to keep the wide fill where it moves nothing.

Checks run in place of the whole run
------------------------------------

A run of the checks that B0 adds to A0's, ``signoff run signoff/ldpc_decoder_b0.toml --only
frozen,goals,slack,electrical -j 4 --out build/ldpc_decoder_b0/signoff_part``, started at 12:39 with nothing of
size beside it but layout experiments of 2 to 6 GB with the kernel's highest kill score. Its own process held
about 10 GB. It runs the six timing sessions (two modes, three corners) one at a time, 12 to 25 minutes each.
When this record was written it had printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1595 s

and the session of the functional mode at the slow corner had written its slew report, with three clock pins of
A0's tree over B0's limit:

.. code-block:: text

   clkbuf_3_6__f__045719_/A                0.090000    0.095016   -0.005016 (VIOLATED)
   clkbuf_3_8__f__045719_/A                0.090000    0.092906   -0.002906 (VIOLATED)
   clkbuf_leaf_114_clk_tap_net/A           0.090000    0.090114   -0.000114 (VIOLATED)

The ECO's own reading gave 91.1 ps at the first of them and passed the other two, so sign-off reads these pins 2
to 4 ps slower than the flow. B0's electrical check fails on them, and ``signoff/pending`` lists it
(``ldpc_decoder-b0:electrical``). The frozen check confirms that the ECO kept A0's ports, logic, clock tree, pins,
pin order and outline.

The session of the shift mode at the fast corner then read hold with B0's uncertainty of 10 ps, the first
sign-off reading of B0's hold since r18. Its worst ends are positive, an SRAM among them, and no pin is over 90 ps:

.. code-block:: text

   +3.0 ps  u_lanes.g_lane[113].u_lane.old_set[2]$_DFF_P_
   +3.1 ps  u_lanes.g_lane[122].u_lane.old_set[14]$_DFF_P_
   +3.2 ps  u_lanes.g_lane[123].u_lane.old_set[12]$_DFF_P_
   +3.2 ps  u_operand.g_parity[0].g_quarter[3].u_sram.u_macro
   max_slew.rpt: no pin over the limit

The session of the functional mode at the fast corner read the same ends with the same slacks. The run ended at
15:20 after 2 h 41 min, its largest process at 13.2 GB, with ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1595 s
   FAIL  electrical   11 of 13 items passed, 9665 s
           fail slew/func/SS: 3 pins over; worst clkbuf_3_6__f__045719_/A 0.09502 ns (at most 0.09), clkbuf_3_8__f__045719_/A 0.09291 ns (at most 0.09)
           fail slew/shift/SS: 3 pins over; worst clkbuf_3_6__f__045719_/A 0.09502 ns (at most 0.09), clkbuf_3_8__f__045719_/A 0.09291 ns (at most 0.09)
   PASS  slack        45 of 45 items passed, 9674 s
   ERROR goals        0 of 3 items passed, 0 s
           error eco_changed_pct: this run measured no figure placed_cells; ...
   figures: period_ns=0.714 setup_slack_ns=0.004516 hold_slack_ns=0.002951

Slack passes in both modes at every corner with B0's 10 ps of hold uncertainty: +4.5 ps of setup and +3.0 ps of
hold, +3.2 ps into an operand SRAM, where r18 had read -4.0 ps into a sign macro. Electrical fails only on the
three clock pins of A0's tree, in both modes at the slow corner, which ``signoff/pending`` lists
(``ldpc_decoder-b0:electrical``). The goals ended in ``ERROR`` because the checks that measure their figures
(bench, size, placement) were left out of this run; the frozen check's own figures give 311 cells added, 360
resized and 1 moved, 0.29% of the 230,868 placed cells against the goal of 3%, which only a whole run judges.

B0's own checks on the same layout: the ECO's reading (setup +1.6 ps at SS, hold +2.2 ps at FF with 10 ps of
uncertainty, no data pin over 90 ps, one clock pin of A0's tree at 91.1 ps), ``make scan_shift_b0`` and ``make
reset_x_b0`` (pass on r22's B0, ``runs/scan_and_reset_sims.rst``), SLVT share 14.69% and hold buffers 1.86%
(``scripts/check_cells.py``), and the views with their check (``runs/views.rst``).

Not run on B0: a whole run to a verdict, and so DRC, LVS, IR, power, routing, the RTL check to its end, gate
simulation and mutants on B0's netlist.
