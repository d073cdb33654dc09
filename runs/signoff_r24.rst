Run r24 and its first sign-off run
==================================

Run r24 is the flow of commit 9b34cff (the mended gather and register link) at eight threads, built from an
empty build folder by ``make eco_b0``. The flow and the B0 ECO took 10 minutes on this machine: synthesis 19 s,
placement 109 s, clock tree 114 s, routing 201 s, finish 50 s and the ECO about 2 minutes. Figures are each
step's own reading, slow corner for setup and fast for hold.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r23
     - r24
   * - Placement (estimated wires, setup / hold)
     - +14.9 / +27.3
     - -263.0 / +27.0
   * - After the tree (setup / hold)
     - +2.0 / +6.9
     - +1.2 / +7.6
   * - Global route after repair (setup / hold, overflow in tracks)
     - -19.6 / +9.3, 24
     - +1.9 / +8.7, 38
   * - A0 after fill (setup / hold), router violations
     - +14.3 / +9.2, 0
     - +3.9 / +7.6, 0
   * - A0 cells without taps, cell area, design area
     - 226,582, 31,845 um², 102,718 um²
     - 236,276, 32,525 um², 103,398 um²
   * - SLVT share, hold-buffer area (A0)
     - 15.22%, 1.56%
     - 15.59%, 1.73%
   * - Clock insertion at SS, skew (``scripts/check_clock.py``)
     - 487.7 ps, 55.7 ps
     - 487.1 ps, 44.6 ps
   * - B0 ECO: added, resized, moved; setup / hold
     - 360, 396, 3; +14.2 / +4.2
     - 185, 229, 3 (0.18%); +4.0 / +2.6

Placement repair was taken back by the router's own check (``RSZ-9930``: timed in full, WNS -567.5 ps and TNS
-5,412 ps after the repair, against -331 ps before), so the placement reads the timing-driven placement's
own result, with the worst path from ``u_prior.data_row[16]`` to ``u_crossbar.r2_data[704]``. Two diagnostic
runs of the placement step on the same database, one with ``repair_timing -skip_cell_moves`` and one with
``-verbose``, gave the same result and did not name the path that read -567.5 ps. The clock-tree step's repair
closes the gap (+1.2 ps), and the run routes with positive slack. The cause is not found, and the placement
bar is listed (``placement_slack``).

Own checks on r24 (commit 9b34cff): ``make check_timing`` and ``make check_floorplan`` pass, scan shift passes on
32 chains for A0 and B0, the four-state reset run passes 1,525 checks for A0 and B0, ``make equivalence`` reads
EQUIVALENT, and ``make clock_segments`` fails the insertion budget (494.1 ps against 380 ps, listed).

A0's whole run
--------------

``make signoff_a0 SIGNOFF_ARGS=--record`` on commit 9b34cff was stopped after 9,213 s, before the routing check
had ended, so it gave no verdict and wrote no record. These lines had come by then:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 72 s
           fail bench/runs: 15 runs (at most 12)
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  bench        19 of 19 items passed, 1759 s
   PASS  rtl          6 of 6 items passed, 1839 s
   PASS  gatesim      30 of 30 items passed, 2893 s
   PASS  mutants      2 of 2 items passed, 5204 s
           note: survivor 9 (all): rtl/ldpc_gather.sv:431: bit 1 of 'gather_tag + 2'd1' stuck at 0, in the logic of u_gather.gather_tag
   PASS  lvs          7 of 7 items passed, 5435 s
   PASS  electrical   13 of 13 items passed, 6024 s
   PASS  slack        45 of 45 items passed, 6043 s
   PASS  drc          3 of 3 items passed, 6064 s
   PASS  clocks       16 of 16 items passed, 9000 s
   PASS  ir           2 of 2 items passed, 9213 s

Size, structure, coverage, grid, crossings, power, placement, parasitics, corners, exceptions, constrained, sdc
and macros also passed. The design check fails because the bench now has 15 runs and the command takes at most
12: the three new runs must be folded into existing ones. Mutant 9 (the provisional tag of the next gathering
sector) survives every run, because each run's first kept beat sets that tag again; it needs a test in which
the provisional tag is read (STATUS before a kept beat). B0 had no sign-off run on r24.
