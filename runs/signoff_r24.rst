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

A third diagnostic run of the placement step, from r24's power-grid database at four threads with
``repair_timing -setup -skip_remap`` and nothing else changed, kept its repair: the repair's own reading ended
at -48.2 ps after its sizing and buffering rows, full timing then read -149.5 ps, and the step reported -149.8 ps
against r24's -263.0 ps. Both the logic rebuilds and a gap of about 100 ps between the repair's own reading and
full timing therefore stand behind the miss. The flow was not changed, since a new layout needs new whole runs
of both revisions.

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
12, so the three new runs were folded into existing ones (below). Mutant 9 (the provisional tag of the next
gathering sector) survives every run, because the sector's first kept beat sets that tag again before any port
can show it (``runs/mutants.rst``).

Bench fold
----------

Commit 2a842d0 folds the three new runs into existing ones: the drops run ends with the gather-count cases, and
the ordering run with the sector-tag and short-sector cases, each after a reset. A step between two parts fails
the run on sectors still expected, and holds the reset checks off until the next reset has begun (the last APB
read of the drops part ends in the edge at which that reset starts). The twelve runs take 30.4 s in the bench
check (ordering 6.3 s, protocol 6.3 s, reset 7.5 s). Against the RTL of 9f189af, the folded drops run fails
with the gather-count run's 4 errors and the folded ordering run with the 18 and 1 errors of the sector-tag and
short-sector runs, with the same messages. ``signoff run --only lock,design,bench`` passes (design 14 of 14,
bench 16 of 16).

A0's second whole run
---------------------

``make signoff_a0 SIGNOFF_ARGS=--record`` on commit 2a842d0 (the layout of 9b34cff, rebuilt here) started at 16:05
UTC and ended with ``SIGNOFF PASS`` after 9,369 s (2 h 36 min), its largest process at 26.1 GB
(``signoff_runs.tsv``). It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2198 s
   PASS  bench        16 of 16 items passed, 2229 s
   PASS  rtl          6 of 6 items passed, 2383 s
   PASS  gatesim      24 of 24 items passed, 4180 s
   PASS  electrical   13 of 13 items passed, 4935 s
   PASS  slack        45 of 45 items passed, 4980 s
   PASS  ir           2 of 2 items passed, 5058 s
   PASS  lvs          7 of 7 items passed, 6707 s
   PASS  mutants      2 of 2 items passed, 7737 s
   PASS  routing      5 of 5 items passed, 8808 s
   PASS  drc          3 of 3 items passed, 9236 s
   figures: bench_sector_cycles=9216 synth_cells=1.3353e+05 die_area_um2=1.7515e+05 core_area_um2=1.6784e+05 cell_area_um2=32525 wire_length_um=4.1915e+06 power_mw=464.95 period_ns=0.714 setup_slack_ns=0.014778 hold_slack_ns=0.007736 timed_endpoints=1.6523e+05 exceptions=16 excepted_endpoints=472 max_delays_ns=15.714
   SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 checks also include lock, size, design, structure, equiv, crossings, grid, placement, power, parasitics,
corners, macros, exceptions, clocks, sdc, constrained and goals, all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A0, sign-off's reading
     - r23
     - r24
   * - Setup, worst over modes and corners
     - +24.1 ps
     - +14.8 ps (an operand SRAM's read data to ``u_crossbar.r2_data[715]``)
   * - Hold, worst over modes and corners
     - +7.0 ps
     - +7.7 ps
   * - Power, static IR drop (VDD, VSS)
     - 463 mW
     - 465 mW, 1.22%, 1.12%
   * - Line and branch coverage
     - passed, not recorded
     - 99.81%, 99.37%
   * - Mutants caught (all, control)
     - passed, not recorded
     - 27 of 30, 18 of 20
   * - Wall time, largest process
     - 4 h 48 min, 31.6 GB (another machine)
     - 2 h 36 min, 26.1 GB

The survivors are 4, 29, 92 and 102 of the earlier runs (``runs/mutants.rst``) and 9, the provisional tag of the
next gathering sector, which no port shows (``runs/mutants.rst``, section Survivor of the mended gather). Between
16:38 and 17:10 and again from 17:23 to 17:56, B0's added checks ran beside this run at ``-j 2`` (below).

B0: electrical miss and the ECO's slew margin
---------------------------------------------

The flow was rebuilt from an empty build folder on this machine (``make eco_b0``, 11 minutes) and gave r24 again,
to the ECO's counts (185 added, 229 resized, 3 moved). ``signoff run signoff/ldpc_decoder_b0.toml --only
frozen,slack,electrical -j 2`` on that B0 failed one pin:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 439 s
   FAIL  electrical   11 of 13 items passed, 1927 s
           fail slew/func/SS: 1 pins over; worst load_slew211004/A 0.09171 ns (at most 0.09)
           fail slew/shift/SS: 1 pins over; worst load_slew211004/A 0.09171 ns (at most 0.09)
   PASS  slack        45 of 45 items passed, 1934 s
   figures: period_ns=0.714 setup_slack_ns=0.014777 hold_slack_ns=0.002736

The pin is the input of a buffer on the scan-out path behind ``scan_out_gate_3``, on a 67 um net. The ECO's own
extraction read 84.9 ps there with ``test_mode`` free, inside its repair margin of 5%. A timing session of the
ECO's netlist read each extraction in turn (the ECO's SPEF and sign-off's ``parasitics/SS.spef``) and listed
every pin over 70 ps at the slow corner. Most pins agree within 1 ps, and 22 read over 3 ps more in sign-off, up
to 13% on the long scan-out nets (``load_slew211373/A``: 87.4 ps against 77.4 ps). Commit 04e2fe5 raises the
ECO's slew margin to 12%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - B0 of r24
     - Slew margin 5%
     - Slew margin 12%
   * - Cells added, resized, moved (share), rounds
     - 185, 229, 3 (0.18%), 2
     - 571, 676, 7 (0.53%), 3
   * - Setup / hold in the ECO
     - +4.0 / +2.6 ps
     - +3.7 / +2.6 ps
   * - Worst data slew in the ECO, ``test_mode`` free, SS
     - 85.7 ps
     - 80.8 ps
   * - Sign-off setup / hold
     - +14.8 / +2.7 ps
     - +14.9 / +2.7 ps
   * - Sign-off worst slew at SS
     - 91.7 ps (fail)
     - 88.3 ps, ``load_slew125389/Y`` (pass)
   * - SLVT share, hold-buffer area
     - 15.62%, 1.73%
     - 15.69%, 1.73%

The second reading of frozen, slack and electrical passes (481, 1952 and 1956 s, ``-j 2`` beside A0's whole run).
The first start of it, at ``-j 4``, was stopped after 20 minutes because it and A0's whole run had 19 of the 24 GB
of swap in use. B0's scan shift (32 chains) and four-state reset run (1,525 checks) pass on the new B0, and its
clock reads as before (442.5 to 487.2 ps at SS, skew 44.7 ps, ``scripts/check_clock.py``).

B0's whole run
--------------

``make signoff_b0 SIGNOFF_ARGS=--record`` on commit 04e2fe5 started at 18:40 UTC, after A0's run had ended, and
ended with ``SIGNOFF PASS`` after 10,674 s (2 h 58 min), its largest process at 35.9 GB. It is the first whole
run of B0 to a verdict. It added B0's rows to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 2632 s
   PASS  bench        16 of 16 items passed, 2691 s
   PASS  gatesim      24 of 24 items passed, 3888 s
   PASS  electrical   13 of 13 items passed, 4964 s
   PASS  slack        45 of 45 items passed, 4989 s
   PASS  mutants      2 of 2 items passed, 6769 s
   PASS  lvs          7 of 7 items passed, 7611 s
   PASS  drc          3 of 3 items passed, 7815 s
   PASS  ir           2 of 2 items passed, 9567 s
   PASS  routing      5 of 5 items passed, 10590 s
   figures: bench_sector_cycles=9216 synth_cells=1.3353e+05 die_area_um2=1.7515e+05 core_area_um2=1.6784e+05 cell_area_um2=32555 wire_length_um=4.1891e+06 power_mw=465 period_ns=0.714 setup_slack_ns=0.014867 hold_slack_ns=0.002736 timed_endpoints=1.6523e+05 exceptions=16 excepted_endpoints=472 max_delays_ns=15.714 eco_changed_pct=0.52946
   SIGNOFF PASS ldpc_decoder-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 checks also include lock, size, design, structure, equiv, rtl, coverage, placement, crossings, grid,
parasitics, corners, power, exceptions, constrained, clocks, sdc, macros and goals, all passed. Static drop reads
1.22% on VDD and 1.12% on VSS at 465 mW, and the mutant survivors are those of A0's run. Both revisions of r24 thus
pass the sign-off command in whole runs, A0 in 2 h 36 min and B0 in 2 h 58 min, one after the other. The flow,
the ECO of commit 04e2fe5 and the two runs add up to under six hours, but they ran here as separate make calls,
not as one ``make signoff`` from a clean checkout, and the own checks that ``make signoff`` runs after them were
run by hand: clock insertion fails its budget (listed), the others pass.

Bench with the first-touch bound
--------------------------------

The bench of commit 70e5c79 fails a zero extrinsic read after the column's first write-back
(``runs/mutants.rst``, section Unset first-touch flag). It came after both whole runs, so their bench, gatesim,
coverage and mutants items rest on the bench before it. The flow and ECO rebuilt here from an empty build folder
gave A0 and B0 equal to r24 (A0 +3.9 ps setup and +7.6 ps hold after fill, B0 571 added, 676 resized and 7 moved
cells with +3.7 ps and +2.6 ps), and the new bench was run through the checks that use it, each in its own
output folder:

.. code-block:: text

   A0  --only lock,design,bench,coverage,mutants   PASS  bench 16 of 16, coverage 3 of 3, mutants 2 of 2, 2,360 s
   A0  --only gatesim                              PASS  24 of 24 items, 2,134 s
   B0  --only gatesim                              PASS  24 of 24 items, 2,165 s

No whole run of either revision was made with the new bench.
