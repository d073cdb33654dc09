A0 third pass
=============

The second whole sign-off run of A0 (run r18, ``runs/signoff_a0_second.rst``) failed its crossings check and
read 134 ps of slew at the end of the first trunk stage, and r18 had placed at -39.5 ps against the -36 ps bar.
This pass mends those three and the route step's own reading in one layout run, r19 (RTL 6d0033a, synthesis
script bb070ba, flow 47ab77f). Every step used 8 threads. Figures are at the slow corner unless marked.

RTL changes after the freeze
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path (report)
     - Cause
     - Change
   * - ``apb_rst_n`` and ``rst_n`` past their synchronizers (crossings, second whole sign-off run on r18)
     - Synthesis merged the test-mode bypass of each reset synchronizer into the logic behind it. For the APB
       reset it gave an OA222 whose consensus term kept ``apb_rst_n`` live with ``test_mode`` low, so the check
       read 128 ``apb_clk`` registers, and through the port copies three registers of the gather, as first
       stages of a synchronizer.
     - Each bypass is one AO21 kit cell (``test_mode`` and the reset input into the AND term, the
       synchronizer's output into the OR term), kept whole by synthesis (6d0033a).
   * - ``u_posterior.write_back_select`` to the posterior write data, -39.5 ps (r18 placement)
     - One select register a macro drove 256 write-data selects.
     - Four copies a macro, 64 selects each, with an assertion that they agree (6d0033a).

The twelve bench runs pass on the new RTL, and the final netlist of r19 is proved equal to it (``make
equivalence``, EQUIVALENT). The crossings check alone on r19 (``--only crossings``) passed on all its items
and failed only on the row that ``signoff/pending`` still held for it, which was then removed.

Flow changes
------------

- Clock tree: a fifth LVT trunk buffer at the top of the climb out of the ring channel. The stage from the pin
  to the band's corner had run 248 um; the longest stage is now about 139 um.
- Route step: its report after extraction now reads the extracted parasitics back, one file a corner. Before,
  it repeated the global routes' figure. Up to two repair rounds then run on the extracted wires (slew to
  about 100 ps, setup to zero, hold at failing ends), with every unchanged cell locked, and the changed nets
  and those that the router's report names are routed again.
- B0 ECO: its hold repair holds the SRAM inputs 10 ps above the B0 hold limit, since sign-off read hold into a
  sign macro 8.5 ps below the ECO's own reading on B0 of r18. The margin is taken off for the final reading.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18
     - r19
   * - Placement (estimated wires)
     - -39.5
     - +21.6
   * - After the tree (setup / hold)
     - -2.3 / +8.6
     - +1.1 / +8.2
   * - Global route after repair
     - -1.9, 365 tracks over
     - -15.3, 368 tracks over
   * - Routed and extracted, before repair rounds
     - not read
     - -7.7 / +4.0 (FF); 18 pins over 120 ps (176.3 worst); 1 router violation
   * - After the repair rounds
     - no rounds
     - -0.04 / +5.6 (FF); no pin over 120 ps; no router violation
   * - After fill (finish step)
     - -2.2 / +3.7
     - +2.2 / +5.6
   * - Routed clock, insertion (skew)
     - 425.5 to 482.5 ps (56.9 ps; FF 44.2 ps)
     - 427.7 to 473.6 ps (45.9 ps; FF 36.7 ps)
   * - Final standard cells, SLVT, hold buffers
     - 231,134, 16.6%, 2.0%
     - 230,016, 16.6%, 1.9% of cell area

The router's one violation before the rounds was a RECTONLY fault on a jog of the trunk net
``clk_trunk_2_net`` on M6. The first round added 126 cells, resized 146 and routed 449 nets again; its
routes cost setup (-20.3 ps on ``det_llr_data`` into the gather), which the second round (2 added, 18 resized,
41 nets) took back. Stage times: synthesis 32 s, placement 166 s, clock tree 221 s, routing with its rounds
340 s, finish 93 s.

Insertion still misses 380 ps by 94 ps. The trunk carries ``clk`` about 450 um from its pin at the south-west
corner to the tap, and the gates of the crossbar, operand and lane registers take five levels behind them.
The latest sinks are the registers farthest from the tap, some of them in the prior store beside the pin,
which the clock reaches only by way of the tap.

An experiment on the placement of r19 (worktree at commit 1b10d44, not landed) copied every clock gate whose
registers spread over more than 100 um, one copy for each 100 um in x, each copy at the mean place of its
slice. 80 copies were made. On the tree's estimates insertion went from 398.9-443.6 ps to 397.6-431.6 ps and
skew from 44.7 to 33.9 ps (slow corner), with setup +2.3 ps against +1.1 ps. The copies take 12 ps off the
latest sink, an eighth of the miss; most of the insertion is the trunk and the levels from the tap to the
gates.

B0 on r19
---------

The ECO took three rounds and changed 0.35% of the cells (390 added, 417 resized, 6 moved, none removed, of
230,452), no register or clock gate. Its own reading after fill: setup +1.7 ps, hold +2.3 ps (FF), no pin
over 90 ps, no router violation. None of the 30 worst hold ends at the fast corner is an SRAM input.

Found by the third whole sign-off run
-------------------------------------

The whole run of r19 (``runs/signoff_a0_third.rst``) found three faults that the flow's own readings do not
show. None is mended in A0, which stays the database of that run.

- Slew on nets that the constraints hold constant. ``test_mode`` is held at 0 by case analysis, and the flow's
  slew report and repair pass over its net. Sign-off read 333 ps at ``load_slew214263/A`` on its way to the east
  reset bypass. The B0 ECO now repairs with ``test_mode`` free (``runs/b0_eco.rst``); the route step's repair
  rounds need the same.
- Ports with no buffer. The flow inserts no port buffers, and 16 ports reach logic directly. The B0 ECO
  buffers them; the A0 flow needs a port-buffer step after the
  floorplan.
- Exceptions that match nothing. With each reset bypass an AO21 cell and ``test_mode`` low, ``rst_n`` reaches
  the ports it forces low only through the asynchronous set of the port copies, and ``apb_rst_n`` reaches
  ``apb_pready`` only through its synchronizer, arcs that timing does not follow. The two ``set_max_delay``
  bounds on those ways match no path. Removed in a trial (worktree, not landed), they changed the synthesized
  netlist, and the flow from it read +3.6 ps setup and +9.7 ps hold after fill, so the removal waits for the
  next layout pass. The way stays unbounded by timing either way; the bench checks only that those ports fall
  before the next clock edge after the reset falls.

Run r20
-------

The early sign-off run on the placed DEF of r19 fails the exceptions check as the whole run did, and a pending
row does not change an early run's verdict, so the two bounds are removed from the constraints. Synthesis
then gave 133,314 cells against 132,744, and the flow from it is run r20, which the landed files build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r19
     - r20
   * - Placement (estimated wires)
     - +21.6
     - +23.7
   * - Global route after repair
     - -15.3, 368 tracks over
     - +2.2, 253 tracks over
   * - Routed, before and after the repair rounds
     - -7.7, then -0.04
     - -15.8, then +3.6
   * - After fill (setup / hold)
     - +2.2 / +5.6
     - +3.6 / +9.7
   * - Routed clock, insertion (skew)
     - 427.7 to 473.6 ps (45.9 ps)
     - 437.0 to 478.0 ps (41.0 ps; FF 276.3 to 313.0 ps, 36.7 ps)
   * - Final standard cells, SLVT, hold buffers
     - 230,016, 16.6%, 1.9%
     - 232,350, 16.0%, 2.2% of cell area

r20 routes with no router violation and no pin over 120 ps in the flow's reading, and its final netlist is
proved equal to the RTL (``make equivalence``). An early sign-off run on its placed DEF passes lock,
placement, sdc, constrained and exceptions (16 exceptions, all matched), ``SIGNOFF PARTIAL``. It has had no
whole sign-off run. Its flow has the same two gaps
that the whole run found in r19 (no port buffers, no slew repair on the ``test_mode`` net), so its electrical
check is expected to fail as r19's did.
