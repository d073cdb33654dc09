Second whole sign-off run of A0
===============================

Two whole runs of ``signoff/ldpc_decoder.toml`` were made on the second pass. The first read the A0 database of
run r13 and was stopped after its gate-level simulation, once its crossings check had found a fault in the RTL
that needed a new database. The second read run r18 (commit b4eca90) with ``-j 8 --record``. It did not
finish, so it wrote no ``runs/signoff.csv``. Both ran with no other large job on the machine, except the B0 ECO
and a B0 run of some checks (``--only``, with its own folder) beside the second.

Run on r13
----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 101 s
   FAIL  structure    7 of 8 items passed, 167 s
           fail pending/*: nothing fails under the pending row ldpc_decoder:structure: remove the row
   PASS  coverage     3 of 3 items passed, 298 s
   N/A   antenna      the kit has no antenna rules
   OPEN  rtl          0 of 1 items passed, 374 s
           error run: read_slang: yosys exited with -9: no output; ...
   FAIL  equiv        6 of 7 items passed, 1326 s
           fail pending/*: nothing fails under the pending row ldpc_decoder:equiv: remove the row
   FAIL  crossings    5 of 6 items passed, 1493 s
           fail reset/rst_n: apb_rst_n to u_apb_reset_sync.u_first: stage 1 of 2 (u_apb_reset_sync.u_first)
           must feed one flip-flop of its own clock and nothing else, and feeds u_apb_reset_sync.u_port,
           u_apb_reset_sync.u_second, rst_n to u_reset_sync.u_first: ...
   PASS  bench        16 of 16 items passed, 2000 s
   PASS  grid         7 of 7 items passed, 2264 s
   PASS  lvs          7 of 7 items passed, 2800 s
   PASS  placement    4 of 4 items passed, 2942 s
   PASS  gatesim      24 of 24 items passed, 3191 s

Structure and equivalence passed on their own items; only the rows left in ``signoff/pending`` from the first
pass failed, and they were removed. The crossings fault was real: the port copy of each reset synchronizer
sampled the first stage beside the second. The copies now follow the second stage (commit b4cc10a).

Run on r18
----------

The lines below are what the run had printed when the session landed, 2 h 15 min in. Its timing, IR (VSS),
routing, DRC and LVS checks, its verdict and its record had not reported by then; the run is not complete.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  bench        16 of 16 items passed, 154 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 283 s
   OPEN  rtl          0 of 1 items passed, 290 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  power        4 of 4 items passed, 3209 s
   PASS  placement    4 of 4 items passed, 4542 s
   FAIL  crossings    5 of 6 items passed, 4766 s
           fail reset/rst_n: apb_rst_n to u_registers.config_hold[0]: stage 1 of 2 (u_registers.config_hold[0])
           must feed one flip-flop of its own clock and nothing else, ...
   PASS  grid         7 of 7 items passed, 6593 s

The timing sessions of the run had written their reports, which were read directly (``timing/MODE/CORNER``
of the run's folder). They are not the check's verdict.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
     - Pins over 120 ps
   * - func, SS
     - +0.2 ps
     - +22.6 ps
     - 2 (``clk_trunk_1/A``, 134.0 ps)
   * - func, FF
     - +132.9 ps
     - +2.7 ps
     - 3 (``clk_trunk_1/A``, 130.4 ps; ``rebuffer21954/A``, 121.6 ps)
   * - func, TT
     - +92.8 ps
     - +14.9 ps
     - 2
   * - shift, FF and TT
     - over 3.5 ns
     - +2.7 and +14.9 ps
     - 3 and 2

The shift mode at the slow corner had not written its reports. The ir step's log reads 0.99% of drop on VDD
(6.96 mV at 0.7 V, at the workload's power); VSS had not run.

Diagnosis by class:

- rtl: the read of the RTL (yosys, about 19 GB) was killed for memory while the mutant proof (about 25 GB) ran
  beside it, as in the run on r13. It needs a run of its own, which was not made.
- crossings: the check follows ``apb_rst_n`` through the test-mode bypass of the APB synchronizer to 128
  registers of the apb_clk domain, and ``rst_n`` through the bypass of the port copies to three registers of
  the gather, and reads each as the first stage of a synchronizer. In the netlist the APB bypass is an OA222
  whose redundant consensus term keeps ``apb_rst_n`` beside the second stage, so ``test_mode = 0`` does not
  block it. The fix is to keep each bypass as a cell of its own. It is not made.
- electrical (reports only): ``clk_trunk_1/A`` ends the trunk stage that climbs the ring channel and runs along
  the foot of the band, about 230 um; the stage needs a buffer. ``rebuffer21954/A`` is a data pin that the B0
  ECO repairs.
- slack (reports only): sign-off's extraction reads +0.2 ps where the flow's finish step read -2.2 ps on the
  same path of the window port.

