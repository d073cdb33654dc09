A0 first full pass
==================

The RTL frozen at commit c6427c5 went through every stage once, with the constraints of commit 41e41bd and the
layout scripts of commit eae257b, 8 threads a stage. This pass reached a routed and filled database and a
merged GDS. It does not meet timing. Its purpose was to make every miss visible at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup (ps)
     - Hold (ps)
     - Other
   * - synthesis
     - 1 min
     - estimate met
     -
     - 126,979 cells, 34,818 registers
   * - placement
     - 371 s
     - -181.9
     - +7.3
     - 0 unconstrained
   * - clock tree
     - 225 s
     - -194.8
     - +6.6
     - 22 unconstrained, 4,959 hold buffers
   * - global route
     - 
     - -383.9, -222.1 after repair
     - -16.3, +4.7 after repair
     - 475 tracks over, 422 after repair, at most 3 on one gcell edge
   * - detailed route
     - 683 s (both)
     - -218.7 (extracted)
     - +4.1
     - 123 router violations
   * - finish
     - 173 s
     - -219.5
     - -0.5 (FF)
     - fill, DEF, per-corner SPEF and GDS written; the reports after them stopped (STA-2204), and a rerun of
       the stage with the port lookup mended gave the figures

The route gate would have stopped at the global route, which left three tracks over on one gcell edge. The pass was run with ``ROUTE_GATE=report`` to reach sign-off, and the
misses are listed in ``signoff/pending``.

Timing
------

The worst paths after routing, at the slow corner:

.. code-block:: text

   -218.69 dec_ready                              u_output.g_entry[0].u_entry_gate.u_cell/ENA
   -178.23 dec_ready                              u_output.g_entry[0].stored[30]$_DFF_P_/D
   -170.98 u_window.step_select[3][3]$_DFFE_PP_   u_window.g_work[3].stored[110]$_DFF_P_/D
   -100.34 rst_n                                  dec_valid

``dec_ready`` enters with its 355 ps budget and then drives the enables of the output queue's clock gates and
the selects of its 384 data bits, a fan-out the 359 ps left inside the block can't carry. The fix is in the RTL:
a register on ``dec_ready`` at the port (a skid entry) so that the queue advances on a registered ready. The
window port's quarter steps read 1,024 bits of work buffer spread over the band's west end through one mux
level into a 32-lane adder and back, which placement stretched to about 880 ps; the fix is a register after
the quarter mux. ``rst_n`` to ``dec_valid`` crosses the die from the synchronizer to the east edge; the
synchronizer belongs next to ``rst_n`` on the south edge, which the floorplan does not yet fix in place.
All three need the RTL or the floorplan changed, so they wait for the next pass.

Cells
-----

Placement's timing repair added 81,224 buffers to the 126,979 synthesized cells, chasing the paths above:
after the clock tree the netlist held 221,319 standard cells. This is the figure sign-off works on. The SLVT
share was 19.1% of cells and the hold buffers 1.1% of the cell area (``scripts/check_cells.py``).

Clock
-----

``scripts/check_clock.py`` on the tree's arrivals: insertion 411.5 to 446.7 ps at the slow corner (skew
35.2 ps) and 251.0 to 296.5 ps at the fast corner (skew 45.5 ps). Skew meets the 60 ps limit, with the SRAM
clock pins inside it. Insertion misses 380 ps at the slow corner by 67 ps. The trunk's rule of double width
and spacing is drawn at the least width (the M6 and M7 width tables allow 0.032, 0.16 and 0.288 um), so its
stages are slower than the estimate; a rule at 0.16 um took five M6 tracks through the band's most crowded
rows and overflowed there.
