Ordering protocol models
========================

The ordering protocol of ``ldpc_decoder`` is the set of rules by which R0, the write-back stage W5, the window
port and the output port share the posterior and prior stores. It is made of the scoreboard flags (in flight,
awaiting output, touched), the bypass and the R0 stalls, the window port's ownership with its look-ahead and abort,
and the hand-over of each column from one sector's output to the next sector's first write. The rules are those of
the *Kayagum-LDPC design plan*, sections "Scoreboard and R0 rules", "Window port" and "Sector hand-over and prior
ring".

Two Murphi models in ``model/murphi`` check these rules with the rumur model checker. ``cycle.m`` follows the
pipeline cycle by cycle with all its tables. ``message.m`` lets the units exchange requests with any delay, so it
reaches orderings that one fixed schedule cannot. Both are at the smallest size at which the requests collide.
Two rules of the plan fail in them as worded, and two more hold only when their wording is made exact. The models
check the corrected rules, and copies with the plan's wording are kept as expected failures.


Cycle model
-----------

One firing of the rule ``cycle`` is one ``clk`` cycle. Its parameters are the inputs that the environment chooses
for that cycle: ``dec_ready``, ``det_ext_ready``, one ``det_llr`` beat (none, the next first-pass column, or a
refresh of any column), and the iteration count and K, which only matter in the cycle in which a sector starts.

The model holds the R0 decision with the bypass, the dirty stall, the bank stall, the first-touch stall and the
sector-start bubble. A layer closes one cycle after its last R0, its write-back starts by the elastic rule, and W5
writes one entry a cycle. The model also holds the three flags of every column, the posterior banks, and the prior
ring in two rows with the overlap of the gathering sector on the decoding sector. The window port has one job with
its ownership, reads, commit, abort and budget, a refresh buffer, an extrinsic buffer and the extrinsic walk. The
output port has one beat register, and the first-pass writer is last in the prior row order. Every access in a
cycle sees the stores as they stand at the start of that cycle, as the SRAMs do.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Cycle model
   * - Columns
     - 288
     - 5
   * - ROM entries per iteration
     - 1,152
     - 10 (5 layers of 2)
   * - Column weight
     - 4
     - 2
   * - R0 to W5 latency
     - w + 11
     - w + 1 = 3
   * - Posterior banks
     - 5
     - 4
   * - Prior ring
     - 512 slots in 2 rows, 64 columns overlap
     - 8 slots in 2 rows, 2 columns overlap
   * - Look-ahead entries, ownership budget
     - 32, 31 cycles
     - 3, 2 cycles
   * - Iterations, K
     - 1 to 8, 1 to 6
     - 1 to 2, 1 to 2
   * - Refreshes a sector
     - any number
     - at most 1

The layers are [0 1] [2 0] [3 2] [4 3] [1 4]. Column 0 has bank 0, column 1 bank 1, columns 2 and 3 bank 2 and
column 4 bank 3. Every column is read once 3 entries after its previous read, which is the cycle of that read's
write-back, so every column takes the bypass once an iteration. Its other gap is 7 entries, so each column is free
for the window port in exactly one cycle of an iteration. The schedule meets the plan's bank rule without stalls,
as the generator requires of the real code. A job takes ownership in cycle t, reads from t+1, and must commit or
release by t+2, the scaled 31 cycles. R0 can then read the column at t+3 at the earliest.


Message model
-------------

The scoreboard is the home of every column. It holds the sequencer position, the flags and both stores. R0, the
write-back stage, the window port, the output port, the first-pass writer and the two detector links talk to it
over single-place channels. A request that the home cannot serve yet stays in its channel, as R0 holds its entry
while it stalls. Every receiver checks each message against its own state, and a message that it does not expect
fails an assertion.

.. list-table:: Channels
   :header-rows: 1
   :widths: 26 34 40

   * - Channel
     - Messages
     - Served
   * - R0 to home
     - READ
     - when the entry does not stall
   * - W5 to home
     - WRITE
     - at once
   * - window port to home
     - OWN, COMMIT, RELEASE
     - OWN when the column is free, or refused once the window has closed
   * - home to window port
     - OWNED (with the posterior and prior), REFUSED
     - at once
   * - output port to home
     - OUTPUT_READ
     - when the column awaits output
   * - first-pass writer to home
     - PRIOR_WRITE
     - when the slot is free
   * - ``det_llr``
     - FIRST_PASS, REFRESH
     - when both buffers can take a beat
   * - ``det_ext``
     - EXTRINSIC
     - at once

Time is not modelled. Two timing facts of the design are kept as rules instead. While the window port owns a
column, the home serves at most 2 R0 reads (the look-ahead), and it then holds R0 back until the port commits or
releases, since the 31-cycle budget runs out before R0 can pass the look-ahead. At most one closed layer waits for
write-back while R0 reads the next, since the latency is about one layer. The window port may abort at any time.
The model has 3 columns in layers [0 1] [2 0] [1 2], a ring of 5 slots with one column of overlap, iterations and
K of 1 or 2, and at most one refresh a sector, tagged with the sector that is current when the detector sends it.


Properties
----------

The posterior of a column is abstracted as its sector, the refresh version it includes and the number of layer
updates applied to it. A prior slot holds its sector, its column and its version. The models keep, for every
column, the sector that owns it, its layer updates so far and its refresh version, and the checks below compare
the stores with these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Check
   * - Ownership
     - No W5 and no layer read of a column that the window port owns. The window port never owns a column in flight
       or awaiting output. The first-pass writer never writes a slot that the window port owns, and the window port
       reads and commits only a slot that still holds its own sector's column.
   * - Data
     - Every write-back is based on a posterior that holds all earlier layer updates of the sector and the latest
       refresh. The output sees all of them. An extrinsic equals the number of updates (L - P). The posterior and
       prior of a touched column that is not in flight agree on the refresh version. A first touch reads its own
       sector's slot of its own column.
   * - Order
     - The next sector writes a column only after the output port has read it, and the output port reads a column
       only after its last write of the sector.
   * - Messages
     - In the message model each receiver asserts the message kind, the column and its own state.
   * - Deadlock
     - From every reachable state a state can be reached in which R0 reads or the output port reads. The
       message model also requires that the window port can always fall idle. A state without an enabled rule is
       an error in both.
   * - Derived
     - No window job is owned when the next sector starts (both models). The dirty stall never fires (cycle model).

Cover statements show that the cases of interest are reached: the bypass, each stall, the output waiting for a
bank, aborts, refreshes of touched and untouched columns, a commit after the close, a drop at the close, a
first-pass column waiting for its slot, a refresh tagged for the previous sector and an extrinsic beat leaving
after the next sector start. Every cover is reached. An extrinsic of an untouched column is reached only in the
message model, because in the cycle model the walk always trails the first touches.


Results
-------

The runs used rumur 2025.02.02 (Debian package ``rumur``), verifiers compiled by gcc 12.4 with ``-O2 -mcx16`` and 8
verifier threads on the 15-core machine while other jobs ran (load average 12 to 14). The times exclude the
compile of each verifier (15 to 20 s). The message model spent 8 s exploring and 85 s on the liveness proof. In
other runs of the same versions the message model took 104 to 118 s (three runs) and the cycle model 30 s.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 52

   * - Run
     - States
     - Time
     - Result
   * - ``message``
     - 4,896,154
     - 95 s
     - no error
   * - ``cycle``
     - 1,181,097
     - 33 s
     - no error
   * - ``planted-lookahead``
     - 75
     - 0 s
     - caught: layer read of a column that the window port owns
   * - ``planted-output``
     - 221,221
     - 1 s
     - caught: next sector writes a column before the output has read it
   * - ``literal-bank``
     - 237,733
     - 41 s
     - caught: liveness "R0 or the output port makes progress" violated
   * - ``literal-close``
     - 54,434
     - 1 s
     - caught: extrinsic of a column that another sector owns
   * - ``literal-tag``
     - 294,068
     - 1 s
     - caught: extrinsic beat carries another sector's tag
   * - ``literal-slots``
     - 44,562
     - 0 s
     - caught: first-pass writer and window port on one prior slot

The state counts of the caught runs vary from run to run, because the verifier stops at the first error that one
of its threads finds.


Findings
--------

1. Output port and R0 deadlock at the sector hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan lets the window port and the output port use a bank only when it is not the bank of the entry in R0,
stalled or not. A first touch of a new sector reads the prior, but it stalls while its column awaits output, and
it then holds the bank of that column. The output port needs exactly that bank to read the column, so neither
moves again. First touches come in column order, so the column that R0 waits on is always the next one that the
output port must read.

Counterexample (``literal-bank``, 72 cycles). Sector 0 runs 2 iterations and its output falls behind while
``dec_ready`` is low. Sector 1 starts in the cycle after sector 0's last R0, and R0 takes the first touches of
columns 0, 1 and 2, whose beats the output port has already read. The beat of column 2 is still held when R0
reaches the first touch of column 3, which stalls because column 3 awaits output. ``dec_ready`` rises, the beat of
column 2 is taken, and the output port would now read column 3 from bank 2, which is the bank of the stalled
entry in R0. No input can move the block after this cycle.

The correction, which ``cycle.m`` checks, is that an entry that reads the prior (a first touch in iteration 1)
holds no posterior bank. The flag is known one stage ahead of R0 from the ROM, so the bank choice still does not
wait for the stall decision.

Test. Decode two sectors back to back with the reset settings and first-pass LLRs fast enough that the second
sector starts in the cycle after the first one's last R0. Hold ``dec_ready`` low from the first ``dec_valid`` of
the first sector until 200 cycles after the second sector has started, then hold it high. Both sectors must leave
complete and match the reference. Under the plan's wording the output stops after the held beat, with R0 on the
first touch of column 1. With ``dec_ready`` high the output port stays ahead. In the generated code, leaving bank
conflicts aside, it reads every column at least 184 cycles before the next sector's first read of it (column 79
is the closest), so it takes back-pressure of about that length at the hand-over to reach the stall.

2. Window open while the output port reads the sector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window closes at the last R0 of iteration K, and K is clamped to the sector's iterations. With iterations of
K or fewer (iterations 1, or 2 with the reset K of 2) the window is still open in the last iteration, while the
output port reads every column once its last write-back is done. The output read clears awaiting output and
touched, so the window port sees such a column as free and untouched. Its extrinsic then comes out as 0 instead of
L - P, and a refresh of it is written into the prior only, after the column has left, and is not counted.

Counterexample (``literal-close``, 34 cycles). Sector 1 runs one iteration with K = 1. In cycle 30 W5 writes the
last touch of column 0, and in cycle 31 the output port reads column 0. In cycle 32 the extrinsic walk, which is at
column 0, takes ownership, since column 0 is neither in flight nor awaiting output nor in the look-ahead. The
extrinsic comes out as 0, where L - P is 2.

If the touched flag is cleared at the next sector start instead of at the output read, the extrinsic is right,
but a refresh of the column is committed to the posterior after the output port has read it. A variant of the
cycle model with that flag rule fails with "refresh of a column that another sector owns".

The correction, which both models check, is that the window also closes at the first W5 of the decoding sector
that sets an awaiting-output flag. Each pipeline entry must carry its sector, because the previous sector's last
write-backs set awaiting-output flags in the first cycles of the next sector.

Test. Set iterations to 2 and K to 2, and hold ``det_ext_ready`` high. Send a refresh for column 0 after its beat
has been taken on ``dec_*`` and before the sector's last R0. The refresh must be dropped and counted in
DROP_REFRESH, and no extrinsic beat may leave for a column after its beat on ``dec_*``. Repeat with iterations 1.

3. Tag of a held extrinsic beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gives each extrinsic beat "the tag of its sector". Read as the sector that decodes when the beat leaves,
it is wrong for a beat held in the buffer across a sector start.

Counterexample (``literal-tag``). Sector 0 runs 2 iterations with K = 1. The window port computes column 0's
extrinsic in iteration 1. ``det_ext_ready`` stays low through iteration 2, sector 1 starts, and the beat then
leaves with sector 1's tag and sector 0's data.

The correction, which both models check, is that the tag is latched when the job takes ownership and travels with
its beats.

Test. Set iterations to 2 and K to 1. Hold ``det_ext_ready`` low from 100 cycles before the last R0 of iteration 1
of a sector until 50 cycles after the next sector starts, so that the beats of the window's last extrinsic job wait
across the sector start. They must carry the earlier sector's tag.

4. Release of the slots of columns 0 to 63
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section "Window port" frees the prior slots of columns 0 to 63 once the window port has finished or aborted
its job after the close. The section "Sector hand-over and prior ring" lets the gathering sector's columns 224 to
287 wait only for the close. The second wording lets the first-pass writer put column 224 + j into column j's
slot while a job of column j still reads or commits it.

Counterexample (``literal-slots``). Sector 0 runs 2 iterations with K = 1. Near the end of iteration 1 the window
port takes column 0, whose slot the gathering sector's column 2 shares. The window closes while the ownership
reply is still on its way. The detector delivers the next sector's columns 0, 1 and 2, and the writer puts column
2 into column 0's slot while the window port still owns column 0.

In the design's timing this cannot happen with the close as worded. Let e be the entry of column j's first read
in an iteration (in the generated code e = j for every column from 0 to 63). The job must have taken
column j at least 32 entries before that read in the next iteration, and R0 advances at most one entry a cycle,
so the job ends no later than e cycles after the close. The writer reaches column 224 + j no earlier than 4j + 1
cycles after the close, because every column after the first needs four more beats, and e < 4j + 1 for every j
from 0 to 63. The cycle model with the section's wording passes as well. With the correction of finding 2,
however, the window can close in the middle of the last iteration. A column j below 8 can then be owned with its
next read hundreds of cycles away, and the writer can reach its slot within the job's 31 cycles.

The correction, which both models check, is that the first-pass writer takes the slots of columns 0 to 63 only
after the close and after the window port has finished or aborted its job.

Test. Set iterations to 2 and K to 2, and deliver the next sector's first-pass columns at full rate from the
sector start, so that column 224 waits for the close. Send refreshes of columns 0 to 7, moving their arrival over
the 40 cycles before the first write-back of iteration 2 that sets an awaiting-output flag. The next sector must
decode to the reference, because its columns 224 to 231 would otherwise hold the refreshed LLRs of the earlier
sector.

Other results
~~~~~~~~~~~~~

The dirty stall never fires in the cycle model, bubbles included, so a testbench on a generator-checked code
cannot cover it. No window job is still owned when the next sector starts, in either model, because every owned
column has a read ahead of it in its own sector or awaits output.

The first version of the cycle model dropped a refresh that no job owned only in the cycle of the close. A refresh
whose gather completed in that same cycle stayed in the buffer, ``det_llr_ready`` stayed low, the next sector
never received its priors, and the model hung. The drop is therefore a condition that holds in every cycle after
the close. The test moves the last quarter of a refresh over the five cycles around the last R0 of iteration K.
The refresh must be dropped and counted, and the next sector must start.


Planted faults
--------------

``run.sh planted`` makes two copies with a deliberate fault and four with the plan's wording, and requires each to
fail with its own message. A copy is the model with one ``sed`` substitution and without its cover statements.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Copy
     - Model
     - Change
   * - ``planted-lookahead``
     - cycle
     - The window port checks one look-ahead entry fewer.
   * - ``planted-output``
     - message
     - A first touch of a new sector waits only while its column is in flight, not while it awaits output.
   * - ``literal-bank``
     - cycle
     - R0 holds the bank of its entry also for a prior read (finding 1).
   * - ``literal-close``
     - cycle
     - The window closes only at the last R0 of iteration K (finding 2).
   * - ``literal-tag``
     - message
     - An extrinsic beat carries the tag of the sector that decodes when it leaves (finding 3).
   * - ``literal-slots``
     - message
     - Columns 224 to 287 wait only for the close (finding 4).

``planted-lookahead`` fails after 15 cycles. A refresh of column 3 arrives in cycle 12, and in cycle 13 the window
port takes column 3 while R0 is at entry 2, because the shortened look-ahead covers entries 2 and 3 and column 3
is read at entry 4. The port reads the prior in cycle 14, and in cycle 15 R0 reads column 3's prior while the port
still owns it, so the refresh would be lost. The test moves the arrival of a refresh of column c over the 40
cycles before a read of c and checks each decode against the reference with the refresh applied. Ownership taken when c
is 31 entries ahead of R0 must not happen, and ownership when c is 32 entries ahead is allowed.

``planted-output`` fails when the next sector's R0 takes the first touch of column 0 while column 0 awaits the
output, and its write-back then replaces the posterior before the output port has read it. The stimulus of the
test for finding 1 covers it, with each beat of the first sector checked against the reference.


Choices made in the models
--------------------------

- The first-touch and last-touch flags, and the sector, travel with each entry from R0 to W5, where they set
  touched and awaiting output.
- A first touch of iteration 1 keeps its prior row while it stalls, as an entry keeps its bank. The bank stall
  applies to prior reads as well, as worded, and costs nothing in a stall-free schedule.
- During the sector-start bubble no entry is in R0, so no bank or row is held.
- Ownership is decided on the flags and the look-ahead at the start of the cycle. The reads follow from the next
  cycle, and a commit or release is due within the budget.
- An extrinsic job starts only with an empty extrinsic buffer. The walk starts again at column 0 at every sector
  start.
- A refresh job that owns its column at the close may still commit. After an abort it is dropped, not retried.
- The output port reads the next column in the cycle in which its held beat is taken.


What the models leave out
-------------------------

- Quarter beats. One beat stands for a whole gathered column on ``det_llr`` and on ``det_ext``. Gather drops, the
  first-pass tag rules (start after reset, early close with zero fill), columns above 287 and the status counters
  are not modelled.
- Arithmetic. Values are abstracted as above, with no saturation, minima or offset.
- The operand, minima and edge-sign stores and the rotates, which the generator checks.
- The latency of w + 12 after a 42-to-41 step. The elastic write-back start is in the cycle model, but all its
  layers have the same weight, so it never delays a layer.
- Resets, APB and the CONFIG crossing. The iterations and K of each sector are chosen freely among (1, 1), (2, 1)
  and (2, 2).
- More than one refresh a sector, and refreshes tagged for a sector other than the current one at sending.
- In the message model, banks, rows, the bypass and cycle timing.

The small code is denser than the real one. R0 meets a first-touch stall at every sector hand-over in the cycle
model, and the window port finds a column free in one cycle of an iteration. The sequences above therefore show
what can happen, not how often.


Running the models
------------------

``model/murphi/run.sh`` builds each model in ``build/murphi`` and runs it under a limit of 300 s. It prints the
states explored and the verdict of each run, and ``make model`` calls it outside CI.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Runs
   * - ``run.sh`` or ``run.sh check``
     - ``message`` and ``cycle``, which must report no error
   * - ``run.sh planted``
     - the six copies, each of which must fail with its own message
   * - ``run.sh all``
     - both sets, about 6 minutes including the compiles

The script exits with 1 when a model fails, a copy is not caught, a substitution does not apply or a run times
out, and with 2 when rumur or the compiler is missing. It reads the verifier's log as well as its exit code,
because a verifier built with ``--max-errors`` above one exits with 0 after fewer errors than that number. A run
past the limit means the model must be cut down, and this page must then say what the cut leaves out.
