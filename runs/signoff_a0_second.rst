Second whole sign-off run of A0
===============================

Two whole runs of ``signoff/ldpc_decoder.toml`` were made on the second pass. The first read the A0 database of
run r13 and was stopped after its gate-level simulation, once its crossings check had found a fault in the RTL
that needed a new database. The second read run r18 (commit b4eca90) with ``-j 8 --record``; its figures are in
``runs/signoff.csv``. Both ran with no other large job on the machine, except the B0 ECO and a B0 run of some
checks (``--only``, with its own folder) beside the second.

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

@R18@
