Kayagum-LDPC design review
==========================

The architecture plan was reviewed before design work by working concrete cases through it (DR-1 to DR-29), and
the specification was reviewed again after the fixes (SR-1 to SR-5). Each finding below has a failing case, and
the design follows the fix given. Serious findings corrupt data, lose throughput or break a target, and minor ones
are gaps in the rules.

The last column names the checks that cover each finding. The testbench is being written, so the runs named
there are the planned ones, and the column is to be checked against the bench once its runs exist.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it covers
   * - exact
     - Testbench run. Bit-exact decode of several sectors against the reference model, over iterations that hold
       each weight step of the code, with cases at the rails of the fixed-point ranges.
   * - workload
     - Testbench run. Line-rate first-pass LLRs, refresh traffic, eight iterations, prints
       ``FIGURE sector_cycles``.
   * - backpressure
     - Testbench run. Random ``dec_ready`` and ``det_ext_ready``, so that bubbles shift the schedule.
   * - refresh, extrinsic
     - Testbench runs. Window-port traffic in the first iteration, after reset and in steady state, K from 1 to 6.
   * - reset
     - Testbench run. Each reset alone in mid-traffic, and a transfer in the first cycle after each release.
   * - registers
     - Testbench run. APB access, CONFIG written in mid-sector, out-of-range fields.
   * - drops
     - Testbench run. Each dropped-and-counted case and its counter.
   * - ordering
     - Testbench run. The counterexamples of the Murphi models in the *Ordering protocol models*.
   * - four-state reset
     - Four-state simulation in which no control output is unknown after reset.
   * - scan shift
     - Scan shift simulation through each chain.
   * - gen_code.py
     - The generator's checks in the *Kayagum-LDPC design plan* (section Generator), and the planted matrices of ``plant_faults.py``.
   * - runs/
     - The run record of the named stage.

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
     - gen_code.py, exact
   * - DR-2
     - At a 42-to-41 step the last circulant of one layer and the first of the next reach W0 together, so W5 writes
       two columns and two edge-sign words in one cycle.
     - serious
     - Elastic write-back start with one layer in W0 a cycle. Latency w+11, or w+12 after a 42-to-41 step, within
       w+13.
     - gen_code.py, exact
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
     - gen_code.py with the planted read before write-back
   * - DR-5
     - The window port takes a column one cycle before a layer read of it. The read stalls, and with about 1.3% of
       refreshes doing so a sector takes more than 9,216 cycles.
     - serious
     - The window port takes only columns outside the 32-entry look-ahead and never stalls a layer read.
     - workload, refresh
   * - DR-6
     - With K = 1 an extrinsic of a column not yet touched in the sector returns the previous sector's posterior
       minus the new prior (X after reset), and a refresh writes that value back before the output has read it.
     - serious
     - A touched flag for each column. Before the first touch the extrinsic is 0 and a refresh writes the prior
       only.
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
     - workload with K = 6, registers
   * - DR-9
     - ``rst_n`` falls just after an edge with a beat offered, and the beat is taken while the block resets. A
       gather register behind a closed clock gate keeps stale quarters through reset.
     - serious
     - Ready and valid outputs forced low as reset asserts, clock-gate enables forced on in reset, clock running in
       reset.
     - reset, four-state reset
   * - DR-10
     - Twelve macro columns across the core leave 52 to 60 um for the lanes, while two plain rotates put 4,064 wires
       across the lane array's middle, which needs at least 87 um.
     - serious
     - Tiered arrangement (posterior north, operand, sign and minima south, prior ring west), judged at placement by
       the wires across the middle. The folded lane order of the first fix is replaced by the split rotate (SR-4).
     - runs/ placement record with congestion map and picture
   * - DR-11
     - After A0 repair about 3,300 SRAM input nets and the shift endpoints sit near zero hold slack, so B0's extra
       5 ps touches more than 2,400 instances, over 3%.
     - serious
     - A0 repair keeps about 5 ps of hold margin and a 100 ps slew target. The first routed A0 counts the endpoints
       under 10 ps of hold slack and the nets above 90 ps.
     - runs/ first routed A0
   * - DR-12
     - Q and the extrinsic need 9 bits but have 8.
     - minor
     - Both saturate to 8 bits.
     - exact
   * - DR-13
     - The posterior bank rule was not stated.
     - minor
     - Stated and checked by the generator. R0 stalls a read whose bank is written in that cycle.
     - gen_code.py, backpressure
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
     - gen_code.py, workload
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
     - registers, sign-off clock-domain crossing check
   * - DR-22
     - R_old was forced to zero only on a column's first read.
     - minor
     - R_old is zero throughout the first iteration.
     - exact
   * - DR-23
     - A scan chain could end on a synchronizer's first stage.
     - minor
     - Stated as a stitching rule.
     - scan shift, CI floorplan and scan check
   * - DR-24
     - The ROM read and the scoreboard lookup come to about 790 ps in one cycle.
     - minor
     - The ROM is read one stage or more ahead of R0.
     - sign-off setup timing, runs/ first synthesis
   * - DR-25
     - A bottom-up count gives 88,000 to 117,000 synthesized cells against about 110,000 that sign-off fits on
       this machine.
     - minor
     - Count at the first full-size synthesis. If it is over, the lane count goes down within the allowed 64 to
       128, not the function.
     - runs/ first synthesis
   * - DR-26
     - Clock insertion from the south-west corner comes to about 355 to 373 ps against 380.
     - minor
     - A placed LVT trunk on M6 and M7 with double width and spacing, measured at the first clock tree, with the
       SLVT share watched.
     - runs/ first clock tree
   * - DR-27
     - One register beside the pins cannot serve a bus that spans several macros.
     - minor
     - Registers duplicated for each macro group where needed.
     - runs/ placement and timing records
   * - DR-28
     - The block takes the whole 3% IR budget.
     - minor
     - None needed. This one-level block is given 3% per rail, and the *Kayagum-LDPC integration notes* state the share.
     - sign-off IR check
   * - DR-29
     - A throughput workload with both links always ready hides stalls.
     - minor
     - The workload carries first-pass LLRs at the line rate and refresh traffic.
     - workload
   * - SR-1
     - The detector loses one first-pass column of a sector. The next sector's first column completes the short
       sector, which then decodes with LLRs of two sectors.
     - serious
     - ``det_llr_sector`` tags each beat. A beat of the next tag closes the short sector and fills its missing
       columns with zero LLRs (FILLED). Other tags are dropped (DROP_SYNC).
     - drops, ordering
   * - SR-2
     - A refresh of one sector, delayed on the link, arrives after the next sector has started and is applied to
       that sector's column.
     - serious
     - A refresh is kept only while its tag equals the decoding sector's and the window is open. Otherwise it is
       dropped and counted (DROP_REFRESH).
     - drops, refresh
   * - SR-3
     - A prior-only refresh of an untouched column lands after the column's first read has taken the old prior.
       The layer continues from the old prior while later extrinsics and refreshes use the new one.
     - serious
     - The ownership rules (not in flight, not awaiting output, not in the look-ahead, commit within 31 cycles)
       apply to untouched columns too.
     - ordering, refresh
   * - SR-4
     - In the folded lane order each half is still an arc of 64 lanes on the ring, so a rotate by d moves 2d lanes
       across the middle, 2,032 wires a rotate as in plain order.
     - serious
     - Split rotate, a local rotate by shift mod 64 in each half and then the exchange of lanes k and k+64, 1,024
       wires a rotate. Lanes 0 to 63 west, 64 to 127 east.
     - exact, runs/ placement record
   * - SR-5
     - With the operand write in the min-update stage and one trail register, layer l's last operand read meets
       layer l+2's first write after each 42-to-41 step.
     - serious
     - The operand write moves to R6, one cycle after the min update, and one trail register a parity is enough.
     - gen_code.py, exact
