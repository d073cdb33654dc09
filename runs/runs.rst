Run table
=========

One row a run that decided something, newest last. Slack is the worst at the slow corner in ps (placement
and clock-tree figures on estimated wires, routing on the global routes unless marked). Overflow is in tracks
over the global router's capacity. Area is design area (cells and macros) in um2. The records give the
paths, the causes and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 8 9 8 9 8 10 16

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r1
     - 05:05 RTL, 149,430 cells
     - placement, global route
     - -141 (GR -876)
     - GR -1,580
     - +7.4
     - 25% of die over
     - not run
     - 91,275
     - place_floorplan.rst
   * - r2
     - same
     - floorplan (failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - place_floorplan.rst
   * - r3
     - same
     - placement, global route
     - -212 (GR -573)
     - 
     - 
     - 49% of die over
     - not run
     - 
     - place_floorplan.rst
   * - r4
     - same
     - placement, global route
     - -131 (GR -931)
     - 
     - 
     - 84,617
     - not run
     - 
     - place_floorplan.rst
   * - r5
     - same
     - placement, global route
     - -32 (GR -831)
     - GR -568
     - +7.1
     - 38,697
     - not run
     - 
     - place_floorplan.rst
   * - r7
     - 06:05 RTL, 144,311 cells
     - placement, global route
     - -34.0 (GR -135)
     - GR -32.8
     - +7.3
     - 23,323 (free tracks left)
     - not run
     - 
     - place_floorplan.rst
   * - A0
     - c6427c5, 126,979 cells
     - finish, GDS
     - -218.7 (extracted)
     - -136.9 (GR)
     - +4.1
     - 422 (at most 3 on one edge)
     - 123
     - 101,541 (clock tree)
     - a0_first_pass.rst
   * - r8
     - c33ae18, 127,427 cells
     - placement
     - -134.3
     -
     - +7.3
     -
     - not run
     - 99,805
     - a0_second_pass.rst
   * - r9
     - 5679000, 128,056 cells
     - clock tree
     - +27.0 (tree -12.8)
     -
     - +8.0
     - 
     - not run
     - 100,264 (placement)
     - a0_second_pass.rst
   * - r12
     - same
     - finish, GDS
     - -10.3 (extracted)
     - -0.035
     - +9.0
     - 36
     - 35
     -
     - a0_second_pass.rst
   * - r13
     - same
     - finish, GDS
     - -5.1 (extracted), +4.3 after fill
     - -0.010
     - +8.7, +0.5 after fill
     - 263
     - 0
     - 101,968
     - a0_second_pass.rst
   * - r14
     - 82b98fb
     - finish, GDS
     - -19.4 after fill
     -
     - -1.4 after fill
     - 12
     - 0
     -
     - a0_second_pass.rst
   * - r16
     - f62e297, 131,078 cells
     - finish, GDS
     - -50.1 after fill
     -
     - -1.6 after fill
     - 10
     - 0
     -
     - a0_second_pass.rst
   * - r18
     - b4eca90
     - finish, GDS
     - -39.5 placed, -2.2 after fill
     -
     - +3.7 after fill
     - 365
     - 0
     -
     - a0_second_pass.rst
   * - r19
     - 47ab77f, 132,744 cells
     - finish, GDS, B0
     - +21.6 placed, +2.2 after fill
     - 0.000 after fill
     - +5.6 after fill
     - 368
     - 0
     - 102,980
     - a0_third_pass.rst
   * - r20
     - constraints without the two reset bounds, 133,314 cells
     - finish, GDS, B0
     - +23.7 placed, +3.6 after fill
     - 0.000 after fill
     - +9.7 after fill
     - 253
     - 0
     - 103,441
     - a0_third_pass.rst
   * - r21
     - operand store's selects packed, 133,352 cells
     - finish, GDS
     - -67.0 placed, +0.2 after fill
     - 0.000 after fill
     - +10.3 after fill
     - 359
     - 0
     - 
     - a0_fourth_pass.rst
   * - r22
     - same, trunk placed from the macros
     - finish, GDS, B0
     - -67.0 placed, +1.6 after fill
     - 0.000 after fill
     - +5.2 after fill
     - 330
     - 0
     - 103,106
     - a0_fourth_pass.rst
   * - E1
     - r22's, delay cells barred from placement repair (experiment)
     - finish, B0 ECO
     - +14.9 placed, +4.3 after fill
     - 0.000 after fill
     - +6.6 after fill
     - 404
     - 0
     - 103,696
     - placement_bar.rst
   * - r23
     - same, HB cells barred from placement repair
     - finish, GDS, B0
     - +14.9 placed, +14.3 after fill
     - 0.000 after fill
     - +9.2 after fill
     - 24
     - 0
     - 102,718
     - a0_fifth_pass.rst
   * - r24
     - mended gather and register link (9b34cff)
     - finish, GDS, B0
     - -263.0 placed, +3.9 after fill
     - 0.000 after fill
     - +7.6 after fill
     - 38
     - 0
     - 103,398
     - signoff_r24.rst
   * - r24 B0
     - r24's, B0 ECO with a slew margin of 12% (04e2fe5)
     - B0 ECO, sign-off of A0
     - +3.7 after fill (B0)
     - 0.000 after fill
     - +2.6 after fill (B0)
     - not read (incremental routes)
     - 0
     - 103,428
     - signoff_r24.rst
