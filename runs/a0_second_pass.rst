A0 second pass
==============

The first pass (``runs/a0_first_pass.rst``) routed at -218.7 ps and left three causes in the RTL and the
floorplan. This pass fixed them and routed without router violations in runs r12 to r18. Run r18 (commit
b4eca90) is the A0 database of the second whole sign-off run. Every run used 8 threads a stage. Figures are
at the slow corner unless marked.

RTL changes after the freeze
----------------------------

Each change cites the report that called for it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path (report)
     - Cause
     - Change
   * - ``dec_ready`` into the output queue, -218.7 ps (A0 route)
     - The port's ready drove the entry clock gates and 384 data selects.
     - The queue is a ring of three places written by arriving beats; ``dec_ready`` moves only the read
       place, the count and the valid flag (commit c33ae18).
   * - Window port quarter steps, -171.0 ps (A0 route)
     - A 4:1 select of 1,024 bits of work buffer fed the 32-lane adder.
     - The work and prior buffers shift a quarter at each step, so the step reads place 0 (c33ae18).
   * - ``rst_n`` to ``dec_valid``, -100.3 ps (A0 route)
     - The forced-low gates hung on the reset tree.
     - A second flop of the synchronizer's second stage drives only those gates (c33ae18).
   * - LR-1 (design review)
     - A job's read still on its way at commit or abort landed in the next job's buffer.
     - Commit and abort cancel it (c33ae18); the protocol run now reaches the commit form.
   * - ``u_prior.data_row`` to ``u_crossbar.r2_data``, -134.3 ps (r8)
     - One row select drove 768 data selects through 17 buffer stages.
     - A copy for every 32 bits (5679000).
   * - ``new_select`` to the work buffer, -103.2 ps (r8)
     - The refresh LLRs' 4:1 select and a three-term sum sat in the step.
     - The prior read turns into N - P in the cycle after it lands, so a step adds one term (5679000).
   * - ``read_place`` to ``dec_data``, -98.3 ps (r8)
     - The one-hot read place drove 129 output selects.
     - A copy for every 17 bits (5679000).

   * - Reset crossing (first whole sign-off run, on r13)
     - The port copy of the reset sampled the synchronizer's first stage beside the second stage.
     - The copies sample the second stage and open the ports a cycle after the domain leaves reset; the gather
       accepts a beat only once they are open (b4cc10a).
   * - Window port step, -48.5 ps (r14); port copy to ``dec_valid``, -47.7 ps (r14); ``dec_data``, -42.2 ps (r14)
     - The shift carried a step's result across the band; one port copy served both edges; the ring's read
       place drove the output select.
     - Each quarter has its own lanes beside its buffers; a port register drives ``dec_data``; a port copy for
       each edge (24ddb87).
   * - ``dec_ready`` to the port register's clock-gate enable, -81.0 ps (r15 tree)
     - A gate's enable is due at the gate's own, earlier clock.
     - An enabled register in place of the gate, counts formed ahead of ``dec_ready`` (f62e297).
   * - Quarter 3 step, -50.1 ps after fill (r16)
     - The difference register stood between the prior store and the gather, at the far end from the
       quarter's lanes.
     - A copy beside each quarter's lanes, a cycle later; steps wait for it (346742c).

The window port's lookup path (``query_column`` to ``awaiting_seen``, -97.5 ps in r8) was not changed. It
closed in placement once the other paths were gone.

Layout changes
--------------

- Layout bars the xp33 and x1p sizes. Run r8 had 11,002 ``INVxp33`` from repairs, one with a 160 ps stage
  and a 249 ps slew on the row-select tree.
- Before the tree is built, the reset bound to the forced-low outputs takes 300 ps for the clock arrival,
  which reads 0 on ideal clocks (r8 read -85.4 ps there, +95 to +125 ps once the tree was built).
- M8 and M9 straps of 1.6 um keep 1.0 um between them, as their spacing table asks above 1 um of width. The
  first pass left 55 spacing faults on each layer.
- Stacked macros stand 0.96 um apart, the prior stack pairs 0.54 um and the south tier 1.08 um east of the
  ring. Run r12 left 35 router violations on M4 (spacing, shorts and end of line) where wires reached pins
  at the seams of abutted macros; r13 left none.
- The clock trunk has LVT buffers under a 0.16 um rule on M6 and M7, runs along the foot of the lane band
  over the south tier, and keeps to M6 and M7. The tree below the tap is SLVT, and the SRAM branch starts at
  the tap, so the wide trunk's routed speed-up reaches registers and SRAMs alike. From r14 the SRAMs aim
  20 ps inside the skew window (r13's 3 ps came out 64.5 ps ahead once routed), and from r18 a fourth trunk
  buffer stands below the tap (the sign-off run of r13 read 142 ps of slew at the tap's input).
- From r14 the global-route repair repairs slew once more behind its hold buffers (r13's final database
  held 18 pins over 120 ps, up to 208 ps, on those buffers and their nets).
- From r18 the output port register and its valid flag keep to an inclusive region 30 um deep along the east
  edge, level with the dec pins (r17 missed its enables by 59 ps after the tree).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 16 16 28

   * - Run
     - Placement
     - Clock tree
     - Global route
     - Routed, extracted
     - Notes
   * - r8
     - -134.3
     -
     -
     -
     - c33ae18, 127,427 cells; 232,277 instances placed
   * - r9
     - +27.0
     - -12.8 / +8.0
     -
     -
     - 5679000, 128,056 cells; tree 407.0 to 440.9 ps, skew 33.9 ps
   * - r10
     -
     - -14.3 / +7.4
     -
     -
     - wide trunk, SLVT tree; tree 363.4 to 407.1 ps, skew 43.7 ps
   * - r11
     -
     - -18.5 / +7.4
     -
     -
     - SRAM branch at the tap; tree 374.2 to 408.0 ps, skew 33.8 ps
   * - r12
     - +25.1
     - -8.6 / +7.5
     - -154.4, -9.0 after repair; 36 tracks over
     - -10.3 / +9.0; 35 router violations
     - fill: -4.6 / +6.3; routed clock 407.5 to 458.8 ps, skew 51.3 ps (FF 38.6)
   * - r13
     - +16.3
     - -2.0 / +8.0
     - -83.0, -5.1 after repair; 263 tracks over
     - -5.1 / +8.7; no router violations
     - fill: +4.3 / +0.5; routed clock 387.3 to 451.8 ps, skew 64.5 ps (FF 59.5)

   * - r14
     - +0.9
     - -33.1 / +7.0
     - -127.2, -48.5 after repair; 12 tracks over
     - no router violations
     - fill: -19.4 / -1.4
   * - r15
     - -11.6
     - -81.0 / +7.4
     -
     -
     - 24ddb87, 131,078 cells; stopped after the tree
   * - r16
     - +29.0
     - +3.3 / +7.4
     - -90.6, -14.9 after repair; 10 tracks over
     - no router violations
     - fill: -50.1 / -1.6; routed clock 419.0 to 465.5 ps, skew 46.5 ps (FF 46.1)
   * - r17
     - -12.1
     - -59.5 / +7.6
     - -76.5 after repair
     -
     - stopped at routing
   * - r18
     - -39.5
     - -2.3 / +8.6
     - -167.3, -1.9 after repair; 365 tracks over
     - no router violations
     - fill: -2.2 / +3.7; routed clock 425.5 to 482.5 ps, skew 56.9 ps (FF 44.2); one pin at 123.8 ps of slew

Slack is setup / hold in ps. In every run the route step's report after extraction gave the same worst slack
as the global routes after repair, so it does not read the extracted wires; that is open in the route step.
The routed figures that count are those after fill, which the finish step extracts per corner. Run r13 is the database of the
first whole sign-off run below, and r18 that of the second. Its final netlist holds
218,332 cells (SLVT 17.4%, hold buffers 1.9% of cell area, ``scripts/check_cells.py``) and 2,099,502
instances with fill. The design area is 101,968 um2 (61% of the core). Stage times in r13: synthesis 35 s,
placement 120 s, clock tree 182 s, routing 228 s, finish 87 s.

Clock
-----

Placement of r18 reads -39.5 ps, 3.5 ps past the -36 ps bar, on ``u_posterior.write_back_select`` into the
posterior macros' write data; the tree's repair took it to -2.3 ps. Runs r13 and r16 of nearly the same netlist
placed at +16.3 and +29.0 ps. The miss is listed in ``signoff/pending``.

The routed tree of r13 reaches the latest register in 483.6 ps (late edge, slow corner): 174 ps of trunk, three
levels to the clock gate, the gate, and five levels behind it. The gates of the crossbar, operand and lane
registers drive 512 to 1,088 registers each across the band, and the free registers are padded to the same
depth. Insertion misses 380 ps by 72 ps, and skew misses 60 ps by 4.5 ps at the slow corner because the SRAM
branch, set 57 ps ahead of the latest register on the tree's estimates, came out 64.5 ps ahead once routed. The
tree builder's option to copy clock gates made no copies. In r18 the fourth trunk buffer and the later
SRAM branch put the latest sink at 482.5 ps and skew at 56.9 ps, inside the 60 ps limit at both corners.
