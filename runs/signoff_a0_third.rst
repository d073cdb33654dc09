Third whole sign-off run of A0
==============================

``signoff run signoff/ldpc_decoder.toml -j 8 --record`` on the A0 database of run r19
(``runs/a0_third_pass.rst``), with the configuration and pending list of commit 24b4738. It started at 18:14
and ended at 22:20, after 4 h 6 min, with ``SIGNOFF FAIL``: 25 checks pass, electrical and exceptions
fail, and rtl is open. It wrote ``runs/signoff.csv``, the first record of a whole run.

The run's own process held 27 GB once the RTL check had read the RTL, and 33 GB during DRC, on a machine of
47 GB. After the first 50 minutes the tool ran one large job at a time. So that a shortage of memory would
cost one check rather than the run, the run's tools were given a higher out-of-memory score than the run's
own process (``/proc/PID/oom_score_adj``) from 18:43 on. The kernel had killed one process before that, the
yosys of the mutants' proof at about 18:21, and none after. Two runs of some
B0 checks started beside it were stopped by hand for memory.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    7 of 7 items passed, 203 s
           note: constant outputs that are listed: 11
           note: unread inputs that are listed: 22
   PASS  bench        16 of 16 items passed, 216 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 383 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  placement    4 of 4 items passed, 1116 s
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1503 s
           note: survivors were not tried for equivalence: yosys exited with -9: Using template $paramod\_90_fa ...
           note: survivor 1 (all): rtl/ldpc_scoreboard.sv:121: bit 0 of a constant inverted in 'touched[c] <= 1 ...
           note: survivor 4 (all): rtl/ldpc_operand_store.sv:42: u_link.u_request_sync.reset_n stuck at 1 in 'e ...
           note: survivor 29 (all): rtl/ldpc_operand_store.sv:32: '~r5_layer_end' stuck at 1, in the logic of u ...
           note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pin ...
           note: survivor 92 (control): rtl/ldpc_window_port.sv:148: 'steps_left == 3'd0' stuck at 1, in the lo ...
           note: survivor 102 (control): rtl/ldpc_posterior_store.sv:70: u_link.u_request_sync.reset_n inverted ...
   OPEN  rtl          4 of 6 items passed, 2361 s
           error registers: 17 of 36283 registers' next states are undecided, with differences elsewhere: u_seq ...
           fail macros: 16 of 10050 macro inputs differ from the RTL: u_operand.g_parity[1].g_quarter[3].u_sram ...
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
           note: all points that are not proved: /var/cache/kayagum/build/signoff/ldpc_decoder/rtl/points.txt
   PASS  power        4 of 4 items passed, 6116 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_256x256, fakeram7_64x256 is only what Liberty and power ...
   PASS  crossings    6 of 6 items passed, 7476 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   FAIL  electrical   6 of 13 items passed, 8188 s
           fail slew/func/SS: 3 pins over; worst load_slew214263/A 0.3333 ns (at most 0.12), load_slew204794/Y  ...
           fail slew/func/TT: 2 pins over; worst load_slew214263/A 0.2142 ns (at most 0.12), load_slew204794/Y  ...
           fail slew/func/FF: 2 pins over; worst load_slew214263/A 0.1533 ns (at most 0.12), load_slew204794/Y  ...
           fail slew/shift/SS: 3 pins over; worst load_slew214263/A 0.3333 ns (at most 0.12), load_slew204794/Y ...
           fail slew/shift/TT: 2 pins over; worst load_slew214263/A 0.2142 ns (at most 0.12), load_slew204794/Y ...
           fail slew/shift/FF: 2 pins over; worst load_slew214263/A 0.1533 ns (at most 0.12), load_slew204794/Y ...
           fail port_buffers: 16 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], a ...
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 8198 s
   PASS  slack        45 of 45 items passed, 8207 s
           note: paths that touch fakeram7_256x256, fakeram7_64x256, fakeram_256x128 are estimates: the timing  ...
   PASS  corners      11 of 11 items passed, 8209 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  drc          3 of 3 items passed, 10622 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_64x256, fakera ...
           note: the deck ran on 364 of the die's 1820 windows; --seed draws others
           note: 247965 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  exceptions   2 of 3 items passed, 11883 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:85,  ...
   PASS  constrained  19 of 19 items passed, 11885 s
   PASS  clocks       16 of 16 items passed, 11885 s
   PASS  sdc          23 of 23 items passed, 11887 s
   PASS  lvs          7 of 7 items passed, 12059 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_64x256, fakera ...
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device  ...
   PASS  grid         7 of 7 items passed, 12432 s
   PASS  ir           2 of 2 items passed, 12901 s
           note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 47 pin shapes on M9
   PASS  macros       15 of 15 items passed, 13209 s
   PASS  routing      5 of 5 items passed, 14559 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
           note: the design's goal.claimed (9216) is not judged; this run gives 9216
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ldpc_decoder (not signed off): 25 passed; failed: electrical, exceptions; open: rtl; not applic ...

Diagnosis by class
------------------

- rtl: the check ran to its end for the first time (in the runs on r13 and r18 its read of the RTL was killed
  for memory). Four of its six items pass. The item ``macros`` reads the chip and write enables of the eight
  operand macros as different from the RTL. In the netlist each of those pins is driven by the register of
  the same name (``u_operand.enable[p][q]``, ``write_enable[p][q]``) through hold buffers and an inverter, and
  the equivalence check proves the netlist equal to the RTL (``make equivalence``). These are the only macro pins driven from
  a two-dimensional unpacked array with a synchronous reset; the posterior store's one-dimensional enables and
  the operand store's two-dimensional addresses, which have no reset, pass. That pattern is a lead, not a cause
  found. The item ``registers`` leaves 17 registers undecided (the last entry of the sequencer's column and
  shift queue, which the code ROM feeds, and two write-back registers), with differences elsewhere, so its
  random runs did not settle them.
- electrical: the slew of the ``test_mode`` net (333 ps at SS, 214 ps at TT, 153 ps at FF, in both modes) on its
  way to the east reset bypass, and 16 ports that reach logic with no buffer. The flow's slew report and repair
  pass over a net that the constraints hold constant, and the flow adds no port buffers. The B0 ECO repairs
  both (``runs/b0_eco.rst``).
- exceptions: the two ``set_max_delay`` bounds from ``rst_n`` to the ports it forces low and from ``apb_rst_n`` to
  ``apb_pready`` match no path. With each reset bypass an AO21 cell and ``test_mode`` low, the resets reach
  those ports only through the asynchronous set of the synchronizer flops, an arc that timing does not
  follow. The bounds were written when synthesis had merged the bypass into the logic and left a
  combinational way. Removing them changes synthesis, so it waits for the next layout pass
  (``runs/a0_third_pass.rst``).
- routing: the router's checker reported markers in the strips of both of the check's passes (tiles of 17 and
  21 um; 150 of end-of-line keep-out, 26 of minimum width and 76 of spacing in the first pass). The check, which
  leaves out markers at its tiles' edges, passed on all five items.
- mutants: the proof that the survivors are equivalent was killed for memory, so the survivors stand as in
  ``runs/mutants.rst``; the check passes on its bars.

Figures read from the reports: setup +1.0 ps (func, SS, ``dec_ready`` to ``u_output.beat[80]``), hold +5.5 ps
(FF, inside a check lane), recovery +206.8 ps (``rst_n`` to the synchronizer), power 467 mW at the workload,
static drop 1.39% on VDD and 1.37% on VSS. DRC ran on 364 of the die's 1,820 windows and found nothing in the
rules it judges; 247,965 markers lie in 17 rules that the check leaves out because stock blocks break them too.
