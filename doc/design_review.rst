Kayagum-LDPC design review
==========================

The architecture plan was reviewed before design work by working concrete cases through it (DR-1 to DR-29), and
the specification was reviewed again after the fixes (SR-1 to SR-5). The Murphi models of the ordering protocol
then found four more cases (OM-1 to OM-4), which the *Ordering protocol models* describe, and a reading of the
RTL after the freeze found one more (LR-1). Each finding below has a failing case, and the design follows the
fix given. Serious findings corrupt data, hang the block, lose
throughput or break a target, and minor ones are gaps in the rules.

The last column names the checks that cover each finding. These checks exist:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it covers
   * - workload
     - Testbench run, case ``noisy_8it``. Three sectors of eight iterations, first-pass LLRs at the line rate and
       each extrinsic column sent back as an unchanged refresh. Prints ``FIGURE sector_cycles`` and fails above
       9,216.
   * - exact
     - Testbench runs on the cases ``zero_2it``, ``rails_1it`` and ``offset_2it``. Bit-exact decode against the
       reference model, with LLRs at the rails of the fixed-point ranges and an offset of 3.
   * - backpressure
     - Testbench run, seed 2. Random gaps on ``det_llr_valid``, ``det_ext_ready`` and ``dec_ready``, and long holds
       of each: 1,500 cycles inside a first pass, 3,000 cycles across a window close, 3,000 cycles inside an output
       and 1,200 cycles across a hand-over.
   * - refresh
     - Testbench run. Unchanged refreshes through the window, a column sent wrong and set right by a refresh before
       its first touch, and a changed refresh checked against each point where it may land.
   * - extrinsic
     - Testbench run, case ``noisy_1it``. Order, tags and values of the extrinsic beats against the model's states
       of each column, with random ``det_ext_ready``.
   * - reset
     - Testbench run. ``rst_n`` in mid-traffic with a beat offered, the first transfer after its release,
       ``apb_rst_n`` in an access phase, a write set up at its release, and status reads while ``rst_n`` is held
       at 16 random phases.
   * - registers
     - Testbench run. Reset values, CONFIG fields, read-only and unmapped addresses, clamped values, a write in
       mid-sector, STATUS in and after the window, the length of the window, and a line-rate first pass during a
       window of 6.
   * - drops
     - Testbench run. Each dropped-and-counted case of the *Kayagum-LDPC interface* with its counter, a short sector
       closed by the next tag and filled with zeros, late beats of the last sector started, and a late refresh of
       the previous sector. After a reset the run counts DROP_GATHER for partial columns cut by a stray beat (two
       events in one cycle) and for lone stray beats, in both buffers.
   * - ordering
     - Testbench run. A hand-over under output back-pressure, refreshes aimed at the look-ahead boundary with one
       changed refresh among them, and a refresh of the column that the extrinsic walk is about to read. The run
       then holds the sector tag and short sector cases, each after a reset. A sector lost in mid-gather and a
       sector lost whole are each followed by four whole sectors, and late beats come from the last sector started
       and from a complete sector waiting for the pipeline. A sector short of its last column with nothing after it
       is decoded after the idle close, and two sectors must not be closed: one with two 4,000-cycle pauses of the
       detector and one with a column held by ``det_llr_ready`` low for 4,635 cycles.
   * - protocol
     - Testbench run. The models' counterexamples as directed cases at the ports: the extrinsic tag across a sector
       start, the slot release at the close, the look-ahead boundary, a refresh gathered in the cycle of the close,
       the early close with 2 and with 1 iteration, and the hand-over under long output back-pressure. The run also
       holds the late read of LR-1, in which refreshes of an untouched column commit with their prior read still on
       its way, each just ahead of a run of first touches.
   * - generator
     - The checks of ``scripts/gen_code.py`` in the *Kayagum-LDPC design plan* (section Generator), the operand
       port check included, and the planted matrices in ``tests/gen/`` (read before write-back, read one cycle
       early, late output, 4-cycle), each of which must fail its own rule.
   * - Murphi models
     - The ``message`` and ``cycle`` models of the *Ordering protocol models*, which must report no error.
   * - planted copies
     - The six copies of the models (``planted-lookahead``, ``planted-output``, ``literal-bank``,
       ``literal-close``, ``literal-tag``, ``literal-slots``), each of which must fail with its own message.
   * - floorplan check
     - The flow's check of the floorplan and the scan chains.
   * - placement record
     - The run record *Placement runs r1 to r7: the lane band and the macro arrangement*.
   * - synthesis record
     - The run record *Synthesis cell count and the lane count*.

The twelve testbench runs pass on the frozen RTL. The scan shift and four-state reset simulations of the final
netlist and the sign-off checks are recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A 42-layer followed by a 41-layer puts layer l's last operand read and layer l+2's first Q write in one cycle
       of a single-port macro. Equal weights collide even without the trail register.
     - serious
     - The last Q of each layer stays in a trail register of its parity, and the generator checks the operand port
       cycle by cycle. Refined by SR-5.
     - generator, exact
   * - DR-2
     - At a 42-to-41 step the last circulant of one layer and the first of the next reach W0 together, so W5 writes
       two columns and two edge-sign words in one cycle.
     - serious
     - Elastic write-back start with one layer in W0 a cycle. Latency w+11, or w+12 after a 42-to-41 step, within
       w+13.
     - generator, exact
   * - DR-3
     - With one write-back minima set and two 41-layers in a row, layer l+1 closes and overwrites the set one cycle
       before layer l forms its last R_new.
     - serious
     - Two write-back sets selected by layer parity, five 17-bit sets a lane.
     - exact
   * - DR-4
     - A column in layers 4, 5, 7 and 8 meets the plan's rules, yet layer 7 reads it 9 cycles before layer 5 writes
       it back.
     - serious
     - The generator runs the real schedule and checks each pair of touches at any distance, the wrap included. No
       column lies in two consecutive layers.
     - generator with the planted read before write-back
   * - DR-5
     - The window port takes a column one cycle before a layer read of it. The read stalls, and with about 1.3% of
       refreshes doing so a sector takes more than 9,216 cycles.
     - serious
     - A refresh takes only columns outside the 32-entry look-ahead, and an extrinsic read takes no ownership. The
       window port never stalls a layer read.
     - workload, refresh, ordering, protocol
   * - DR-6
     - With K = 1 an extrinsic of a column not yet touched in the sector returns the previous sector's posterior
       minus the new prior (X after reset), and a refresh writes that value back before the output has read it.
     - serious
     - A touched flag for each column, cleared at each sector start and set by the column's first write-back in the
       sector. Before it the extrinsic is 0 and a refresh writes the prior only.
     - extrinsic, refresh
   * - DR-7
     - With K = 2 the next sector's column 234 takes the slot of column 10. An APB write of K = 7 then reopens the
       window, and a refresh of column 10 corrupts both sectors.
     - serious
     - Iterations, K and offset latched at sector start, the window close sticky, a late refresh dropped and
       counted.
     - registers, drops
   * - DR-8
     - With K = 7 the next sector's column 224 arrives at cycle 7,168 and its slot frees at about 8,064, so
       ``det_llr_ready`` stays low for 896 cycles and blocks refreshes too.
     - serious
     - K limited to 1 to 6, 7 acting as 6.
     - registers (a line-rate first pass during a window of 6)
   * - DR-9
     - ``rst_n`` falls just after an edge with a beat offered, and the beat is taken while the block resets. A
       gather register behind a closed clock gate keeps stale quarters through reset.
     - serious
     - Ready and valid outputs forced low as reset asserts, clock-gate enables forced on in reset, clock running in
       reset.
     - reset, four-state reset (not run yet)
   * - DR-10
     - Twelve macro columns across the core leave 52 to 60 um for the lanes, while two plain rotates put 4,064 wires
       across the lane array's middle, which needs at least 87 um.
     - serious
     - Tiered arrangement (posterior north, operand, sign and minima south, prior ring west), judged at placement by
       the wires across the middle. The folded lane order of the first fix is replaced by the split rotate (SR-4).
     - placement record
   * - DR-11
     - After A0 repair about 3,300 SRAM input nets and the shift endpoints sit near zero hold slack, so B0's extra
       5 ps touches more than 2,400 instances, over 3%.
     - serious
     - A0 repair keeps about 5 ps of hold margin and a 100 ps slew target. The first routed A0 counts the endpoints
       under 10 ps of hold slack and the nets above 90 ps.
     - record of the first routed A0 (none yet)
   * - DR-12
     - Q and the extrinsic need 9 bits but have 8.
     - minor
     - Both saturate to 8 bits.
     - exact
   * - DR-13
     - The posterior bank rule was not stated.
     - minor
     - Stated and checked by the generator. R0 stalls a read whose bank is written in that cycle.
     - generator, backpressure
   * - DR-14
     - A bypassed read still went to the bank being written. In iteration 1 a column shared by layers 27 and 0 could
       take the bypass from the previous sector.
     - minor
     - A bypassed read issues no SRAM read, and the first touch of a sector takes the prior.
     - exact, backpressure, ordering
   * - DR-15
     - At a bypass the in-flight flag is set and cleared in one cycle.
     - minor
     - The set wins.
     - ordering, exact
   * - DR-16
     - An extrinsic read between a refresh's posterior and prior writes returns L + N - 2P.
     - minor
     - One job at a time, and a refresh commits posterior and prior in one cycle.
     - ordering, refresh
   * - DR-17
     - Ties in the output order could stall the hand-over by 30 cycles.
     - minor
     - Columns numbered by first layer, then position. The generator checks the output deadlines.
     - generator with the planted late output, workload
   * - DR-18
     - A sector could start before all its priors had arrived.
     - minor
     - A sector starts once all 288 columns are in the prior ring.
     - exact, workload
   * - DR-19
     - First-pass quarters cannot be written into 128-bit macros without a write mask, and a missing quarter could
       hang the link.
     - minor
     - First-pass LLRs are gathered into columns, and an interrupted gather is dropped and counted.
     - drops
   * - DR-20
     - A column above 287 and a refresh with no sector were not refused.
     - minor
     - Taken, dropped and counted.
     - drops
   * - DR-21
     - The iteration count lowered below the current iteration, or an offset crossing bit by bit.
     - minor
     - Settings cross by a handshake and are latched at each sector start.
     - registers, sign-off clock-domain crossing check (not run yet)
   * - DR-22
     - R_old was forced to zero only on a column's first read.
     - minor
     - R_old is zero throughout the first iteration.
     - exact
   * - DR-23
     - A scan chain could end on a synchronizer's first stage.
     - minor
     - Stated as a stitching rule.
     - floorplan check, scan shift (not run yet)
   * - DR-24
     - The ROM read and the scoreboard lookup come to about 790 ps in one cycle.
     - minor
     - The ROM is read one stage or more ahead of R0.
     - synthesis record, sign-off setup timing (not run yet)
   * - DR-25
     - A bottom-up count gives 88,000 to 117,000 synthesized cells against about 110,000 that sign-off fits on
       this machine.
     - minor
     - Counted at the first full-size synthesis and at the freeze, both above the estimate and above what one
       sign-off run fits on this machine. The lane count stays at 128, because 64 lanes would double the iteration
       time and miss the sector time. The RTL was trimmed instead, and the count stays listed in sign-off as a
       miss against the estimate.
     - synthesis record
   * - DR-26
     - Clock insertion from the south-west corner comes to about 355 to 373 ps against 380.
     - minor
     - A placed LVT trunk on M6 and M7 under a non-default rule, measured at the first clock tree, with the SLVT
       share watched. The trunk alone takes about 170 ps and the gates' trees five levels, and the routed tree
       of A0 reaches 482.5 ps, so the estimate is not met and the miss stays listed.
     - clock records of A0 (``scripts/check_clock.py``, second pass)
   * - DR-27
     - One register beside the pins cannot serve a bus that spans several macros.
     - minor
     - Registers duplicated for each macro group where needed.
     - placement record, later timing records
   * - DR-28
     - The block takes the whole 3% IR budget.
     - minor
     - None needed. This one-level block is given 3% per rail, and the *Kayagum-LDPC integration notes* state
       the share.
     - sign-off IR check (not run yet)
   * - DR-29
     - A throughput workload with both links always ready hides stalls.
     - minor
     - The workload carries first-pass LLRs at the line rate and refresh traffic.
     - workload
   * - SR-1
     - The detector loses one first-pass column of a sector. The next sector's first column completes the short
       sector, which then decodes with LLRs of two sectors.
     - serious
     - Fixed by separate gather buffers for first-pass and refresh beats and the sector tag on
       ``det_llr_sector``. A beat of another tag closes the short sector and fills its missing columns with zero
       LLRs (FILLED), and a beat of the sector that started last is dropped (DROP_SYNC). The gathering sector takes
       the tag of its first kept beat, so a lost sector costs no other, and a sector left short with no beat after
       it is closed after 4,096 idle cycles.
     - drops, ordering
   * - SR-2
     - A refresh of one sector, delayed on the link, arrives after the next sector has started and is applied to
       that sector's column.
     - serious
     - Fixed by the sector tags on ``det_llr_sector`` and ``det_ext_sector``. A refresh is kept only while its tag
       equals the decoding sector's and the window is open, and is otherwise dropped and counted (DROP_REFRESH).
       Each extrinsic beat carries the tag of the sector that was read.
     - drops, protocol
   * - SR-3
     - A prior-only refresh of an untouched column lands after the column's first read has taken the old prior.
       The layer continues from the old prior while later extrinsics and refreshes use the new one.
     - serious
     - Fixed by ownership for every refresh (not in flight, not awaiting output, not in the look-ahead, commit
       within 31 cycles), untouched columns included.
     - refresh, Murphi models
   * - SR-4
     - In the folded lane order each half is still an arc of 64 lanes on the ring, so a rotate by d moves 2d lanes
       across the middle, 2,032 wires a rotate as in plain order.
     - serious
     - Fixed by the split rotate, a local rotate by shift mod 64 in each half and then the exchange of lanes k and
       k+64, 1,024 wires a rotate. Lanes 0 to 63 west, 64 to 127 east.
     - exact, placement record
   * - SR-5
     - With the operand write in the min-update stage and one trail register, layer l's last operand read meets
       layer l+2's first write after each 42-to-41 step.
     - serious
     - Fixed by the operand write in R6, one cycle after the min update, so one trail register a parity is enough.
     - generator (operand port check)
   * - OM-1
     - At a hand-over with the output behind, a first touch of the new sector stalls on a column awaiting output
       and holds that column's posterior bank, which the output port needs to read the column. Neither moves again.
     - serious
     - An R0 entry that reads the prior holds no posterior bank, also while it stalls.
     - protocol (hand-over), Murphi models, ``literal-bank``
   * - OM-2
     - When a sector runs K iterations or fewer, its window is still open in the last iteration while the output
       port reads the sector, and a refresh can be committed to a column that has already left on ``dec_*``.
     - serious
     - The window also closes at the sector's first final write-back, the first W5 that sets an awaiting-output
       flag. Later refreshes are dropped and counted.
     - protocol (early close with 2 and 1 iterations), registers, Murphi models, ``literal-close``
   * - OM-3
     - An extrinsic beat held in the buffer across a sector start leaves with the new sector's tag and the earlier
       sector's data.
     - serious
     - The tag is latched with the read and travels with the beats.
     - protocol (extrinsic tag), Murphi models, ``literal-tag``
   * - OM-4
     - Right after the close the first-pass writer puts the next sector's column 224+j into the slot of column j
       while a window job still reads or commits column j.
     - serious
     - The slots of columns 0 to 63 free only after the close and the end of the window port's job.
     - protocol (slots), Murphi models, ``literal-slots``
   * - LR-1
     - A read of the window port that is still on its way when its job commits or aborts can land in the buffer
       of the next job, which then steps stale data. Found by reading the RTL after the freeze, not by a run.
     - serious
     - Fixed after the freeze: a commit or abort cancels every read of the job still on its way, as the close
       and a new refresh already did. Ownership was already taken only once the prior read is issued.
     - protocol (late read, the commit form only)


Clock structure review
----------------------

After the first routed runs missed the 380 ps insertion limit by about 100 ps, a new clock structure was proposed
for A0: an SLVT trunk on a 0.288 um rule, a two-level H-tree from a tap at the core's middle to four region taps
along the lane band, copies of wide clock gates in each region, and segment budgets (trunk 120 ps, tap to gate
110 ps, gate 15 ps, behind the gate 110 ps, 25 ps for routing). It was reviewed against the requirements before
it was built, by estimates from the libraries and the kit's RC values. The findings are CR-1 to CR-10, and the
run record *Clock insertion: segments and three attempts* gives what the attempts measured.

.. list-table::
   :header-rows: 1
   :widths: 6 50 8 36

   * - ID
     - Finding
     - Severity
     - Recommendation and outcome
   * - CR-1
     - The trunk budget of 120 ps is below the physical floor. An SLVT BUFx16f costs 21 to 25 ps at SS, and a
       stage of about 115 um on M7 costs 32 to 36 ps in all, so the 395 um from the pin to a central tap takes
       145 to 165 ps. A wider rule gains little at these stage lengths, and BUFx24 is no faster below 150 fF.
     - high
     - Budget 150 ps for the trunk. Measured on the tree's estimates: 198 ps (attempt a) and 201 ps (attempt c).
   * - CR-2
     - The total is marginal: 225 ps from the pin to a region tap and 140 to 170 ps more to the latest sink,
       365 to 395 ps at SS. A single tap cannot reach 380 ps.
     - high
     - Go to the H-tree (attempt c) after measuring the routed trunk. Attempt (c) read 475.9 ps, because the
       tree builder put five levels between a region tap and the gates.
   * - CR-3
     - Nominal insertion is stated two ways: the midpoint of early and late arrival, and late over 1.05. At SS
       the late to early ratio is 1.155, not 1.105.
     - medium
     - The segment report times the tree without derates, which is what the limit means.
   * - CR-4
     - Placement estimates take clock wires at the kit's averaged value, not the non-default rule, which adds
       about 40 ps to a 130 um stage.
     - medium
     - Route and extract the trunk before judging an attempt. Not done for (a) and (c), which were judged on
       estimates only.
   * - CR-5
     - Skew and the port-register window have no budget. The west region holds half the register area of the
       east ones and would arrive about 30 ps early, and a tap at the register mean lies east of the middle.
     - high
     - Attempt (c) read 74.7 ps of skew across its regions. Attempt (a), with one tap, read 33.8 ps.
   * - CR-6
     - The SRAM branch has no budget, and a 350 um branch from the tap may make the north-east SRAMs the latest
       sinks.
     - medium
     - Kept on its branch from the tap; the SRAM pins are inside the skew window in each attempt.
   * - CR-7
     - An 85 ps slew target at SS has no margin, since SLVT transitions are 1.37 to 1.44 times slower at SS than
       at the typical corner, where sign-off allows 60 ps.
     - medium
     - Leaves aim at 65 ps at SS; the segment check fails any clock pin over 85 ps.
   * - CR-8
     - Gate copies are exact only before the tree is built. Afterwards their clock nets differ, and their shared
       enable nets span up to 380 um.
     - medium
     - Copy only into regions with 32 or more of a gate's registers (done in attempt c). Copies are not in the
       landed flow.
   * - CR-9
     - M6 runs horizontally in ASAP7, and above 0.033 um the LEF already asks 0.072 um of spacing, so the rule's
       double spacing has no effect.
     - low
     - The rule stands as written; the tracks it takes over the SRAM tiers are few.
   * - CR-10
     - OCV on the common trunk is removed by clock reconvergence pessimism removal; paths between regions
       diverge at the tap and pay about 24 ps. Power and the SLVT share are acceptable.
     - low
     - None.
