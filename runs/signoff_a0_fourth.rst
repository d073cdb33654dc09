Fourth whole sign-off run of A0
===============================

``make signoff_a0 SIGNOFF_ARGS=--record`` (``signoff run signoff/ldpc_decoder.toml -j 8 --out
build/ldpc_decoder/signoff --record``) on the A0 database of run r22 (``runs/a0_fourth_pass.rst``), with the
configuration and pending list of commit 2ee462e. It started at 01:06 and took 4 h 0 min (14,399 s); its largest process
peaked at 39.4 GB (``signoff_runs.tsv``). It ended with ``SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and it wrote ``runs/signoff.csv``.

A first start at 01:00 was stopped after six minutes: the B0 ECO, the B0 simulations and the layout picture
ran beside it, and the kernel killed the yosys of its RTL check for memory, so that check ended in ERROR. The
run was started again with nothing beside it. The run's tools were given a higher out-of-memory score than its
own process (``/proc/PID/oom_score_adj``); the kernel still killed the yosys of the mutants' proof of
equivalence, so that check did not try its survivors for equivalence and said so in a note.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 167 s
           note: constant outputs that are listed: 11
           note: unread inputs that are listed: 22
   PASS  bench        16 of 16 items passed, 178 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 323 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 mor
   PASS  placement    4 of 4 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1421 s
           note: survivors were not tried for equivalence: yosys exited with -9: Using template $paramod\_90_fa\W
           note: survivor 4 (all): rtl/ldpc_operand_store.sv:47: u_link.u_request_sync.reset_n stuck at 1 in 'ena
           note: survivor 29 (all): rtl/ldpc_operand_store.sv:37: '~r5_layer_end' stuck at 1, in the logic of u_o
           note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins,
           note: survivor 92 (control): rtl/ldpc_window_port.sv:148: 'steps_left == 3'd0' stuck at 1, in the logi
           note: survivor 102 (control): rtl/ldpc_posterior_store.sv:70: u_link.u_request_sync.reset_n inverted i
   PASS  rtl          6 of 6 items passed, 1545 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 mor
   PASS  crossings    6 of 6 items passed, 2617 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 5077 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_64x256, fakeram_
           note: the deck ran on 364 of the die's 1820 windows; --seed draws others
           note: 248048 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 6116 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_64x256, fakeram_
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  electrical   13 of 13 items passed, 6877 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 6894 s
   PASS  slack        45 of 45 items passed, 6903 s
           note: paths that touch fakeram7_256x256, fakeram7_64x256, fakeram_256x128 are estimates: the timing vi
   PASS  corners      11 of 11 items passed, 6907 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 9613 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_256x256, fakeram7_64x256 is only what Liberty and power.m
   PASS  exceptions   3 of 3 items passed, 11485 s
   PASS  constrained  19 of 19 items passed, 11486 s
   PASS  clocks       16 of 16 items passed, 11486 s
   PASS  sdc          23 of 23 items passed, 11487 s
   PASS  ir           2 of 2 items passed, 12397 s
           note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 47 pin shapes on M9
   PASS  macros       15 of 15 items passed, 12521 s
   PASS  routing      5 of 5 items passed, 14317 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (9216) is not judged; this run gives 9216
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against the third whole run
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``runs/signoff.csv``)
     - r19, third run
     - r22, this run
   * - Setup slack, worst over modes and corners
     - +1.0 ps
     - +4.7 ps
   * - Hold slack, worst over modes and corners
     - +5.5 ps
     - +6.0 ps
   * - Power (workload activity)
     - 466.7 mW
     - 463.2 mW
   * - Cell area
     - 32,106.5 um²
     - 32,232.4 um²
   * - Wire length
     - 4.17 m
     - 4.09 m
   * - Timing exceptions
     - 18
     - 16
   * - Die area (goal at most 175,200 um²)
     - 175,150 um²
     - 175,150 um²

Every check of the command passes on A0 r22, the RTL check among them for the first time, with its 17 undecided
registers of r19 now decided. Electrical passes with every port buffered and the ``test_mode`` net repaired, and
exceptions passes without the two bounds that matched no path. The mutant check no longer lists the scoreboard's
survivor. This is a pass of the sign-off command on A0 alone. The project's own checks still fail on clock
insertion (488.1 ps against 380 ps) and the placement bar (-67.0 ps against -36 ps), and B0 has had no whole run,
so the design is not signed off.

The DRC check ran its deck on 364 of the die's 1,820 windows, as the command draws them, and took the macros as
their LEF pins; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. Figures with an SRAM
path rest on the typical-only fakeram views and are estimates.

The run took 4 h 0 min at -j 8 with nothing beside it, against 4 h 6 min for r19; its OpenROAD sessions again ran
one at a time (``runs/signoff_duration.rst``).
