B0 ECO on A0's routed database
==============================

``flow/eco_b0.tcl`` ran on the A0 database of the first full pass (``runs/a0_first_pass.rst``) with the B0
constraints: hold uncertainty 10 ps and max transition 90 ps at both corners. It took three rounds and about
ten minutes at 8 threads.

.. code-block:: text

   cells_added 648
   cells_resized 587
   cells_moved 14
   cells_removed 0
   cells 229225
   changed_pct 0.54
   registers_and_clock_gates 34998 (A0 34998)
   router_violations 122

.. list-table::
   :header-rows: 1

   * - Corner, figure
     - A0 layout, B0 constraints
     - B0
   * - slow, setup slack
     - -219.5 ps
     - -219.4 ps
   * - slow, hold slack
     - +9.9 ps
     - +9.9 ps
   * - fast, hold slack
     - -5.5 ps
     - +2.2 ps
   * - slow, data pins over 90 ps
     - 557
     - 13
   * - fast, data pins over 90 ps
     - 92
     - 12
   * - slow, clock pins over 90 ps
     - 13
     - 14

The change bar holds with room: 1,249 cells of 229,225 (0.54% against 3%), no register or clock gate added.
The estimate on A0 (endpoints under 10 ps of hold slack and nets over 90 ps of slew) pointed at a few hundred
cells, and the ECO took 648 buffers and 587 resizes. Hold now meets the B0 uncertainty at both corners. Setup
is A0's: the ECO repairs setup only where it made it worse, and A0's misses need the RTL changes of the A0
record.

Open after the ECO: 13 data pins at the slow corner and 12 at the fast one stay over 90 ps. They are two-pin
nets that cross a posterior SRAM, most of them on buffers the ECO added, and no buffer can stand over the macro,
so every round leaves them. The 14 clock pins over 90 ps belong to the frozen clock
tree and can only be mended in A0's tree. The router left 122 violations, as in A0.

Clock of the routed tree, from the ECO's arrivals (``scripts/check_clock.py``; the tree is A0's): insertion
424.8 to 510.5 ps at the slow corner (skew 85.6 ps) and 263.4 to 358.0 ps at the fast corner (skew 94.6 ps).
The SRAM clock pins come earliest. SLVT share 23.7% of cells and hold buffers 2.1% of the cell area
(``scripts/check_cells.py``).

The whole sign-off run of B0 (``signoff/ldpc_decoder_b0.toml``) was not made in this session: A0's whole run
took the machine first, and one whole run goes at a time. A run of its lock, frozen and goals checks alone gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 1148 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_sector_cycles: this run measured no figure bench_sector_cycles; ...
           error eco_changed_pct: this run measured no figure placed_cells; ...

Ports, logic, clock tree, pins, pin order and outline are those of A0. The goals need the figures of the
bench and placement checks, which only a whole run measures; the change share stands at 0.54% by the ECO's
own count.
