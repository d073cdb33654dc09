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

The third start ended at 23:09 with ``SIGNOFF PASS`` after 4 h 48 min (17,311 s); its largest process peaked at
31.6 GB (``signoff_runs.tsv``). It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3665 s
   PASS  lvs          7 of 7 items passed, 6199 s
   PASS  electrical   13 of 13 items passed, 9817 s
   PASS  power        4 of 4 items passed, 9866 s
   PASS  slack        45 of 45 items passed, 9872 s
   PASS  mutants      2 of 2 items passed, 10966 s
   PASS  clocks       16 of 16 items passed, 12971 s
   PASS  ir           2 of 2 items passed, 14007 s
   PASS  drc          3 of 3 items passed, 14714 s
   PASS  routing      5 of 5 items passed, 17180 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_sector_cycles=9216 synth_cells=1.3331e+05 die_area_um2=1.7515e+05 core_area_um2=1.6784e+05 cell_area_um2=31845 wire_length_um=4.1104e+06 power_mw=463.19 period_ns=0.714 setup_slack_ns=0.024115 hold_slack_ns=0.007019 timed_endpoints=1.6517e+05 exceptions=16 excepted_endpoints=472 max_delays_ns=15.714
   SIGNOFF PASS ldpc_decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 27 checks also include size, design, structure, crossings, coverage, equiv, bench, placement, grid,
gatesim, parasitics, corners, exceptions, constrained, sdc and macros, all passed. Against A0's whole run of r22,
setup rose from +4.7 to +24.1 ps and hold from +6.0 to +7.0 ps, while power stayed at 463 mW. ``lock`` is not
applicable in a clone that has no lock beside it.

The own checks that ``make signoff`` runs after it, on r23:

.. code-block:: text

   slow: 35922 sinks (32930 gated, 2992 ungated), insertion 432.0 to 487.7 ps, skew 55.7 ps
     clock pins over 85 ps: 0 (worst 0.0 ps at -)
   FAIL slow: insertion 487.7 ps over 380 ps
   fast: 35922 sinks (32930 gated, 2992 ungated), insertion 272.3 to 320.4 ps, skew 48.1 ps
   SLVT cells 34478, 15.22% of cells (at most 25.0%)
   hold buffers 8173, 495.5 um2, 1.56% of cell area (under 7.0%)
   SCAN SHIFT PASS: 32 chains
   RESET X PASS: 1525 checks

The insertion miss is listed (``clock_insertion``). B0's whole run started at 23:10 and had not ended when this
record was written. B0's own checks and the views of both revisions follow it in ``make signoff`` and had not
run.

Memory and time
---------------

With decap fill the layout holds 614,227 instances, and the run's own process stayed between 4 and 31.6 GB. It
admitted two OpenROAD sessions at once only in the later part of the run. Timing sessions took 12 to 18 minutes
each, as on r22, since they follow the netlist and its 248,346 cells, not the fill. The DRC windows ran beside
them, two or three at a time under ``-j 4``.
