Cells added by placement and repair in run r20
==============================================

Synthesis of run r20 gave 133,314 cells (46 of them SRAM macros). The finished layout holds 232,350 cells
besides the 46 macros, 21,718 taps and end caps and 1,858,279 fillers. By the LEF sizes of the kit's R, L and
SL cells, standard-cell area went from 21,106 um2 to 32,567 um2 (+54.3 %). Every figure below was read from
run r20's netlists, routed DEF and step logs. The counts, areas and lengths come from
``scripts/count_added_cells.py``, and the log lines are quoted as the logs give them. The 41 % growth that was quoted
for this run is not reproduced from these files; the nearest figure is GPL-1002 in the place log (placed
cell area 29,827 um2 at the end of global placement, 41 % over synthesis).

How the cells were counted
--------------------------

The script compares each stage's netlist with the one before and puts every new instance under the cause
that its name gives. Fill, taps and end caps are left out. A name that no pattern matches is counted as
``unknown`` and makes the script exit with 1, unless ``--allow`` lists it. Each pattern was tied to its
command in the step logs: the counts that a command prints (RSZ-0038, RSZ-0040, RSZ-0032, CTS-0018)
against the numbered names that it left, which a step numbers in the order it makes them.

.. list-table::
   :header-rows: 1

   * - Cause
     - Names
     - Command, as the r20 logs show it
   * - placer
     - ``rebufferN`` below the step's first ``load_slew``
     - ``global_placement -timing_driven``, whose own repair passes keep their buffers (GPL-0107,
       "virtual: false", GPL-1013 +27 % area)
   * - rebuffer
     - ``rebufferN``
     - ``repair_timing -setup``, buffering
   * - remap
     - ``remapN``
     - ``repair_timing -setup``, rebuilt cones (RSZ-9903)
   * - design
     - ``load_slewN``
     - ``repair_design`` (RSZ-0038 11,116 at place, names 125530 to 136645), and at route the last pass of
       ``repair_timing`` (RSZ-9940, RSZ-0040 325, names 189251 to 189575)
   * - hold
     - ``holdN``
     - ``repair_timing -hold`` and the hold passes inside ``repair_timing -setup`` (cts: 57 and 4,151, as
       RSZ-0032 says)
   * - tree
     - ``clkbuf_*``
     - ``clock_tree_synthesis``
   * - trunk
     - ``clk_trunk_N``, ``clk_tap``, ``clk_sram_*``
     - trunk and SRAM branch placed by the cts script
   * - tie
     - ``NAME_N`` on TIEHI or TIELO
     - ``repair_design``, copies of tie cells (RSZ-9912, 12 at place)

The placer and repair_timing give their buffers the same prefix, so only the numbering tells them apart:
at place, names 1 to 125517 come before the tie copies (125518 to 125529) and the first repair_design buffer
(125530). No port buffers, load splits or gate clones appear in r20, and the script has no pattern for them, so
they would stop it as unknown until their names are read from a log. Route adds 27 ``load_slew`` names
(189667 to 189693) inside its hold repair and 7,336 hold names where RSZ-0032 reports 7,327; the logs do
not say which pass made the 27 and the 9.

A netlist that the script cannot read, a cell without a LEF size, a buffer chain without a driver and an
unknown name all fail it. It was seen to fail on a bad input, a copy of a small netlist with one buffer
named ``mystery4`` (``tests/cases/added_cells``)::

   FAILED
     bad: 1 cells with the unknown name mystery#

and to pass on the same pair with ``--allow 'mystery\d+'``.

The r20 run was::

   scripts/count_added_cells.py --runs --sample-unit u_crossbar \
     --labels synth,scan_swap,place,cts,route,finish --routed-def route/ldpc_decoder.def \
     synth/ldpc_decoder.v scan_swap/ldpc_decoder.cells place/ldpc_decoder.cells \
     cts/ldpc_decoder.v route/ldpc_decoder.v finish/ldpc_decoder.v

A later run of the flow overwrote the shared build folder's floorplan, scan-swap and place results, and the
place log, during this work. Their instance lists had been read just before, from the r20 files, and the
scan-swap and place steps are counted from those lists (``.cells``, a name and a master a line). The cts,
route and finish netlists, the routed DEF and their logs were copied from r20 (the checksums match the
sha256 that the r20 logs print), and the whole output is kept beside them in the branch's build folder
(``r20/count_added_cells.txt``).

Counts and area by cause and stage
----------------------------------

Gross cells added and removed in each step, and standard-cell area after it:

=========  ======  ========  =====  ======  ======  =====  =====  ===  =======  =======  ========
Step       placer  rebuffer  remap  design  hold    tree   trunk  tie  added    removed  area um2
=========  ======  ========  =====  ======  ======  =====  =====  ===  =======  =======  ========
scan_swap       0         0      0       0       0      0      0    0        0        0    23,730
place      67,213    17,516  2,275   6,867       0      0      0   12   93,883    6,365    30,487
cts             0    13,001  1,196     726   4,208  3,117      6    0   22,254   18,886    31,219
route           0         0    361     766   7,401      0      0    0    8,528      332    32,567
finish          0         0      0       0       0      0      0    0        0        0    32,567
=========  ======  ========  =====  ======  ======  =====  =====  ===  =======  =======  ========

CTS removed 11,766 of the placer's buffers, 3,745 of place's rebuffers, 1,826 of its repair_design
buffers and 1,360 synthesized cells while it repaired setup.

Cells of the finished layout that synthesis did not have, by the step that added them:

========  ======  ======  =====  =======  ========  ==================
Cause     place   cts     route  cells    area um2  share of synth area
========  ======  ======  =====  =======  ========  ==================
placer    55,412       0      0   55,412     4,517              21.4 %
rebuffer  13,757  12,935      0   26,692     2,295              10.9 %
hold           0   4,208  7,401   11,609       711               3.4 %
design     5,038     726    766    6,530       644               3.0 %
remap      2,082   1,168    361    3,611       352               1.7 %
tree           0   3,117      0    3,117       795               3.8 %
trunk          0       6      0        6       1.9               0.0 %
tie            8       0      0        8       0.3               0.0 %
all       76,297  22,160  8,528  106,985     9,315              44.1 %
========  ======  ======  =====  =======  ========  ==================

The area of the same cells by step is 5,873 um2 at place (placer 4,517, rebuffer 1,164, design 503, remap
203), 2,378 um2 at cts (rebuffer 1,132, tree 795, hold 275) and 552 um2 at route (hold 436).

The growth of 11,461 um2 adds up as follows:

=============================  =======  ========
Part                           Cells    um2
=============================  =======  ========
synthesized standard cells     133,268    21,106
synthesized cells removed       -7,903      -704
scan swap of the flops                    +2,624
resizing at place, cts, route               +226
added cells, all causes        106,985    +9,315
finished standard cells        232,350    32,567
=============================  =======  ========

By unit
-------

The unit of an added buffer is the top-level instance of the cell that drives the root of its chain,
found by following buffers and inverters back to another cell or a port. A driver without a hierarchical
name (synthesis names its logic ``_N_``) takes the unit of the nearest named cell in its fanout, else in
its fanin; added logic (remap, tie) is placed the same way. Of the 106,985 cells, 63,721 were placed by
their driver's own name, 34,568 by the nearest named cell, 5,620 by a port and 3,076 are added logic.

===================  ======  ========  =====  ======  =====  =====  ======
Unit                 placer  rebuffer  remap  design  hold   tree   all
===================  ======  ========  =====  ======  =====  =====  ======
u_lanes              12,831     3,022  1,449     912  5,974  1,355  25,543
u_crossbar           11,586     7,206    425   1,641  1,147    447  22,452
u_window              9,383     5,313    559   1,400    523    315  17,493
u_posterior           8,094     4,488    470     822    208      0  14,082
u_operand             2,434       997     11     470  1,406    180   5,498
u_message             1,977     1,468     64     260    885    140   4,794
u_prior               2,391     1,290    223     358    150      0   4,412
port scan_en          2,955       882      0     165      5      0   4,007
u_gather              1,468       653    128     226     61    142   2,678
u_output                701       536     66      96    147     62   1,608
u_sequencer             476       362     55      53     91     25   1,062
port det_llr_data         0         0      0       0    874      0     874
u_scoreboard            615       113     46      16      5      0     795
others                  501       362    115     111    133    451   1,687
===================  ======  ========  =====  ======  =====  =====  ======

The ``all`` column includes the trunk and tie cells. The ends of the hold chains are 3,093 D pins, 2,248 scan inputs (SI), 1,261 other buffers, 229 logic pins
and 46 SRAM inputs. The 874 hold buffers behind det_llr_data pad the input port's paths.

Most buffered nets
------------------

The widest nets are control fanouts. Fanout counts the loads behind the whole tree, HPWL spans the driver
and those loads, and the routed length is that of every net of the tree, both in um.

=========  ============  ========================================  =======  ======  ====  ======
Root net   Unit          Driver                                    Buffers  Fanout  HPWL  Routed
=========  ============  ========================================  =======  ======  ====  ======
scan_en    port scan_en  port                                        4,007  36,135   827  41,834
_032584_   u_window      u_window.prior_arriving                       150   2,121   399   3,219
_032596_   u_lanes       u_lanes.w1_parity[2]                          108   1,090   265   2,153
_032593_   u_lanes       u_lanes.w1_parity[3]                          104   1,089   260   2,285
_032587_   u_lanes       u_lanes.w1_parity[1]                           99   1,089   229   2,102
_000890_   u_posterior   u_posterior.port_data_bank[2]                  98   1,032   507   2,020
_032590_   u_lanes       u_lanes.w1_parity[0]                           87   1,089   267   2,260
net80151   u_window      remap149234                                    86   1,024   501   1,880
_054454_   u_reset_sync  u_reset_sync.u_bypass                          85     528   579   2,244
_035596_   u_scoreboard  u_scoreboard.flag_reset_n                      80   1,283    85   1,172
_062030_   u_window      _161653_                                       78   1,027   507   1,866
_002980_   u_posterior   u_posterior.write_back_select[0][2][2]         72     129    99     293
_032449_   u_window      u_window.step_zero                             72     461   479   2,416
_032623_   u_lanes       u_lanes.r5_first[1]                            69     710   220   1,646
_032624_   u_lanes       u_lanes.r5_first[0]                            69     706   280   1,794
_032625_   u_lanes       u_lanes.r5_first[3]                            67     711   261   1,683
_062091_   u_window      _161714_                                       67     718   289   1,199
_032626_   u_lanes       u_lanes.r5_first[2]                            64     694   283   1,758
_003020_   u_posterior   u_posterior.write_back_select[2][1][2]         61     129   128     392
_032450_   u_window      u_window.g_work[1].load                        61     712   183   1,377
=========  ============  ========================================  =======  ======  ====  ======

In all twenty the placer made most of the buffers (scan_en: placer 2,955, rebuffer 882, design 165, hold 5).
Among nets with four loads or fewer, the most buffered take 9 to 12 buffers over 180 to 370 um of HPWL,
half of them u_window's ``g_difference[3].stored`` bits. The crossbar's own long nets, one load each, mostly
take 7 or 8 buffers over 190 to 270 um, one buffer every 30 um or so; on the sample of 20 the placer made 72
of the 150 buffers and repair_timing 63.

Wire estimate against the routed layers
---------------------------------------

Placement, the placer's own repair and every repair up to the end of cts time signal nets on the
placement estimate (``estimate_parasitics -placement``). Its per-length values come from the kit's
``setRC.tcl``, which the flow sources unchanged: ``set_wire_rc -signal`` with 32.3 ohm/um and
0.173 fF/um, an average that sits between M2 (46.2 ohm/um) and M3 (36.3 ohm/um). The flow only moves the
clock to M5 (``set_wire_rc -clock -layer M5``) and gives M8 and M9 their resistance. The log line EST-0322
confirms that the estimates go by set_wire_rc and set_layer_rc alone, since no extraction rules are read.
Route's repairs run on global-route estimates, which price each layer on its own.

The routed DEF shows where the long nets went, as shares of the routed length of the buffered trees whole.
The last column weights the kit's layer resistance by those shares.

=============================================  ======  ===  ===  ===  ===  ===  ===  ======
Sample                                         um      M2   M3   M4   M5   M6   M7   ohm/um
=============================================  ======  ===  ===  ===  ===  ===  ===  ======
20 crossbar nets, 1 load, 7 or 8 buffers        4,626  15%   4%  33%  15%  25%   8%    22.0
20 most buffered nets with 4 loads or fewer     5,848  18%  14%  35%  16%  14%   3%    25.6
scan_en tree                                   41,834  35%  49%  12%   3%   1%   0%
=============================================  ======  ===  ===  ===  ===  ===  ===  ======

The crossbar's one-load nets run 81 % on M4 to M7, where the weighted resistance is 22.0 ohm/um. The
estimate takes 32.3 ohm/um, 1.47 times as much, at about the same capacitance (0.178 fF/um routed), so
the estimate's RC per length on these nets is 1.4 times the routed one. That is a candidate cause of the
dense buffering on long nets, but not a proven one: place's own global-route estimate at the end of the step
read -148.1 ps of worst setup slack where the placement estimate read +23.7 ps, so the averaged value was
not pessimistic on the worst paths, whose routes take detours and vias.

Other repair in the logs
------------------------

No step asks for crosstalk repair. The flow does not call ``set_signoff_aim`` (whose ``-coupling`` has
repairs cut nets that neighbours disturb) nor ``repair_routed_timing``. What the logs show of it is
RSZ-9970 in the first repair_design at place and at route, "Found 4 net(s) ahead of set or reset pins or into
blocks that switching neighbours could flip", which the log does not count in cells, and DRT-9927, which
routed 8, 8 and 6 nets at their slew or load limit again without cells. RSZ-9496 moved 4, 515 and 262 cells
off the most sagging supply rails at cts and route, which no limit asks either.

The setup margin that repair aims at is not set by the flow at place and cts. repair_timing then aims 1 to
1.5 % of the period beyond zero on a placement (7 to 11 ps at 714 ps, by its help), and under 1 % on global
routes. The place table closed at +14.2 ps under that aim, and the placement estimate read +23.7 ps after
repair. On the routed wires the flow gives ``-setup_margin 0``. Route's global-route repair of setup also
ran the last pass (RSZ-9940: "slack -3.44 % of the period before, +0.31 % now, for +0.59 % of area, at up
to 27 % of area for 1 % of period"), which added the 325 route buffers and most of its 43,487 resizes.

Power recovery does not run: no step calls ``repair_timing -recover_power`` or sets
``set_opt_config -spend_slack``. The only area recovery is the joint sizing before detailed routing
(RSZ-9969), which sized 50,459 cells down at place, 44,856 at cts and 6,529 at route.

Hold repair at cts and on the global routes pads with ``-hold_margin 5`` and without
``-hold_missed_only``, which only the routed rounds and the B0 ECO use. At cts 1,639 failing ends took
4,151 buffers; on the global routes 333 failing ends took 7,327.

Candidate removals
------------------

None of these was tried; each needs a run of place to route and a look at slack, hold and the limits.

#. The placer's kept buffers (55,412 cells, 4,517 um2, 39 % of the growth). ``global_placement
   -keep_resize_below_overflow 0`` leaves the netlist as it was, and repair_design and repair_timing then buffer
   the placed design. GPL-9047 points the same way: a lower ``set_opt_config -area_per_period`` (default 1.2)
   spends less. Part of these buffers will come back from the later repairs.
#. The signal estimate on long nets (most of the placer, rebuffer and design cells on one-load crossbar and
   window nets). Estimating signal wires on the layers long nets take (``set_wire_rc -signal -layers``, M4
   and M5 for example) or from the extraction rules would price them nearer the routed wires. It must be
   checked against place's own global-route estimate, which was worse, not better, than the placement
   estimate in r20.
#. Hold padding of ends that already meet hold. The two repairs that pad without ``-hold_missed_only``
   inserted 4,151 and 7,327 of the 11,609 hold cells. The hook option used on the routed rounds fits cts and the
   global-route repair too. The 5 ps hold margin is kept for the B0 ECO's doubled uncertainty, so this is a
   trade to weigh against B0's hold repair.
#. The slew margin of repair_design (15 % at place, 17 % later, aiming about 100 ps against 120). It buys
   room for B0's 90 ps limit; the 6,530 design cells (644 um2) bound what it costs.
#. The last pass of setup repair on the global routes (RSZ-9940, ``-skip_last_gasp``): 325 buffers and
   0.59 % of area for a near miss that the routed rounds repair again.

The scan_en tree (4,007 buffers for 36,135 loads), the clock tree (3,117) and the tie copies stay; scan_en
needs its tree, and its four-cycle path leaves room only to make the tree cheaper, not to drop it.

What was not checked
--------------------

No layout was run, so no candidate is measured. The unit of a driver without a hierarchical name is a rule
of thumb (the nearest named cell downstream), and combinational outputs of one unit that feed another
unit's registers are counted under the receiving unit. The placement of the scan-swap and place steps is not
in the kept lists, so HPWL and routed lengths are read from the routed DEF alone.
