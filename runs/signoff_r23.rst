Sign-off runs of r23
====================

Run r23 (``runs/a0_fifth_pass.rst``) was built by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 5d56106 with an empty build folder, from synthesis through the B0 ECO. The flow took 25 minutes from
17:05 UTC: synthesis 48 s, placement 203 s, clock tree 163 s, routing 511 s, finish 112 s and the B0 ECO about
5 minutes. The same make then started A0's whole run. That run was started three times on the same layout, and
the flow was not run again, since no input of a stage changed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Start (UTC)
     - Commit
     - Outcome
   * - 17:30
     - 5d56106
     - stopped at 17:52, after the RTL check ended in ``ERROR``: the kernel killed the mutants' proof (yosys, 25.5
       GB) while the RTL check's read of the RTL (yosys, ``read_slang``) and the gate-level bench builds ran at
       ``-j 8``, and the read ended with exit -9
   * - 17:52
     - b1b438c (``-j 4``)
     - stopped at 18:19, after the RTL check ended in ``ERROR``: ``read_slang: yosys had not finished after 15
       minutes``, with 40 of the machine's 47 GB in use and no free memory
   * - 18:19
     - b919c48 (``patience = 3``)
     - see below

A swap file of 24 GB was added to the machine at 18:09 and is not part of the project. In the third start the
RTL check's read and the mutants' proof held 22.6 and 17.9 GB at once, with up to 14 GB of swap in use, and both
finished: the RTL check passed after 3,665 s.

Between 19:50 and 20:57 a run of B0's added checks (``signoff run signoff/ldpc_decoder_b0.toml --only
frozen,slack,electrical -j 2 --out build/ldpc_decoder_b0/signoff_part``, commit b919c48) shared the machine with
A0's whole run. Its process peaked at 11.4 GB and it took 1 h 6 min.

B0, checks that it adds
-----------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 842 s
   PASS  electrical   13 of 13 items passed, 3967 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        45 of 45 items passed, 3976 s
           note: paths that touch fakeram7_256x256, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   figures: period_ns=0.714 setup_slack_ns=0.023959 hold_slack_ns=0.002258
   SIGNOFF PARTIAL ldpc_decoder-b0 (not signed off): 3 passed; not run: lock, design, bench, coverage, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off's reading)
     - B0 of r22
     - B0 of r23
   * - Cells added, resized, moved (frozen)
     - 311, 360, 1
     - 360, 396, 3
   * - Setup, functional mode, SS
     - +4.5 ps
     - +24.0 ps (into an operand SRAM's write data)
   * - Hold, functional mode, FF
     - +3.0 ps
     - +2.3 ps (``scan_in[8]`` to a scan input)
   * - Worst slew at SS, limit 90 ps
     - 95.0 ps, clock pin ``clkbuf_3_6__f__045719_/A``
     - 89.1 ps, data pin ``load_slew178727/A``
   * - Worst slew at TT and FF
     -
     - 81.4 ps (clock pin ``clkbuf_leaf_1__045602_/A``), 82.9 ps
   * - Electrical
     - fail, three clock pins over 90 ps
     - pass

B0's electrical check now passes at every corner of both modes, and the three clock pins of r22 are gone. The worst
slew at SS is a data pin 0.9 ps inside the limit, which the ECO repairs to 5% inside in its own reading.

A0, whole run
-------------

At 21:19 A0's whole run had passed every check that had ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    7 of 7 items passed, 242 s
   PASS  crossings    6 of 6 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 1080 s
   PASS  equiv        6 of 6 items passed, 1142 s
   PASS  bench        16 of 16 items passed, 1191 s
   PASS  placement    4 of 4 items passed, 2085 s
   PASS  grid         7 of 7 items passed, 2094 s
   PASS  rtl          6 of 6 items passed, 3665 s
   PASS  gatesim      24 of 24 items passed, 5663 s
   PASS  lvs          7 of 7 items passed, 6199 s
   PASS  electrical   13 of 13 items passed, 9817 s
   PASS  parasitics   3 of 3 items passed, 9837 s
   PASS  power        4 of 4 items passed, 9866 s
   PASS  slack        45 of 45 items passed, 9872 s
   PASS  corners      11 of 11 items passed, 9872 s

The audits of the timing sessions, DRC (194 of its windows done), the mutants, the clock, IR and routing checks
and the goals and record were still running, so the run has no verdict in this record.

B0's whole run follows A0's in ``make signoff`` and had not started.

Memory and time
---------------

With decap fill the layout holds 614,227 instances, and the run's own process stayed between 4 and 31 GB. It
admitted two OpenROAD sessions at once only in the later part of the run. Timing sessions took 12 to 18 minutes
each, as on r22, since they follow the netlist and its 248,346 cells, not the fill. The DRC windows ran beside
them, two or three at a time under ``-j 4``.
