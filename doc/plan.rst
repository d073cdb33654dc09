Kayagum-LDPC design plan
========================

``ldpc_decoder`` is the layered LDPC decoder of a hard-disk read channel. It holds the posterior and
channel-prior stores and the layer pipeline, and it decodes 36,864-bit sectors of a quasi-cyclic code by offset
min-sum with 6-bit check messages and 8-bit saturating posteriors. The datapath has 128 lanes and takes one
circulant a cycle at 1.4 GHz in ASAP7. An iteration therefore takes 1,152 cycles, and eight iterations take
9,216 cycles, the time in which the detector delivers one sector at 5.6 Gb/s. The block is one flat level with
46 SRAM macros, planned at about 80,000 placed cells (section Measured figures gives the counts). Findings cited as
DR-n, SR-n and OM-n are those of the *Kayagum-LDPC design review*.


Code
----

The parity-check matrix has 28 layers of 128 check rows and 288 block columns of 128 bits. Each nonzero block is
a circulant with a shift s from 0 to 127, in which check row j of the layer connects to bit (j + s) mod 128 of the
block column. Layered decoding of such a matrix is described in M. M. Mansour, *Implementation of LDPC Decoders*,
IEEE Communication Theory Workshop, 2005, section "Turbo-Decoding of AA-LDPC Codes". The shifts of this code are
chosen by the project's generator.

The matrix obeys these rules:

- Each block column lies in four layers.
- 24 layers hold 41 circulants and 4 layers hold 42, which gives 1,152 circulants an iteration. No two 42-layers
  are adjacent, and the wrap from layer 27 to layer 0 counts as adjacent. The generator places the 42-layers at
  layers 0, 7, 14 and 21.
- No block column lies in two cyclically consecutive layers, so no layer reads a column that the layer just
  before it is still writing back.
- The girth is at least 6. For two columns a and b that both lie in layers x and y,
  s(x,a) - s(x,b) + s(y,b) - s(y,a) is not 0 mod 128.
- Block columns are numbered in the order of their first layer in the iteration, and within that layer in
  position order.

Bit j of block column c is codeword bit 128c + j and is handled by lane j. A positive LLR means bit 0, and the
hard decision of a bit is the sign bit of its posterior.

Generator
~~~~~~~~~

``scripts/gen_code.py`` chooses the layer membership, the shifts, the position order within each layer and the
posterior bank of each column. It writes the files below, and the first line of each says that it is generated.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``rtl/ldpc_code_rom.sv``
     - ``ldpc_code_rom``, combinational, 1,152 entries in schedule order: column, shift, first-touch flag
       (first read of the column in the iteration), last-touch flag (last read in the iteration), layer-end flag.
   * - ``rtl/ldpc_column_map.sv``
     - ``ldpc_column_map``, a combinational map from column to posterior bank (0 to 4) and address (0 to 63).
   * - ``rtl/ldpc_layer_table.sv``
     - ``ldpc_layer_table``, a combinational map from layer to weight and ``sign_base``, the edge-sign address
       of position 0.
   * - ``code/ldpc_code.json``
     - Layers, columns, shifts, schedule order and banks, read by the reference model.

The generator then runs one iteration and the sector hand-over cycle by cycle without stalls, with the stage
offsets of the pipeline below, and exits with an error unless all of these hold:

- The structural rules above hold, the girth included. Each layer shares columns with at least 10 other layers,
  and the Tanner graph is connected.
- A read of a column comes at or after the previous write-back of it, at any layer distance and across the wrap
  from layer 27 to layer 0. A read in the cycle of that write-back takes the bypass.
- In each cycle the posterior bank read differs from the bank written. A bypassed read issues no SRAM read.
- The operand store, each edge-sign bank and the minima store see at most one access a cycle.
- At most one layer is in W0 in any cycle, and the read-to-write-back latency of each circulant is at most its
  row weight plus 13.
- Reading one column a cycle in column order on a free bank, the output can read each column of a sector after
  its last write and before the next sector's first read of it.
- No posterior bank holds more than 64 columns, and no edge-sign bank more than 256 words.
- The minima store follows the placement below and is written after each close and read before each layer.

``scripts/gen_code.py --check FILE`` runs the same checks on a given code description. Each check must be seen to
fail once on a matrix that breaks it before its pass is trusted. ``scripts/plant_faults.py`` plants such
matrices in ``tests/gen/``: a read before write-back, a read one cycle early at a bypass pair, a late output and a
4-cycle.


Fixed point
-----------

The channel prior P is 6-bit two's complement (-32 to 31) and is sign-extended to 8 bits where it meets the
posterior. The posterior L is 8 bits and saturates symmetrically to -127 to 127. Check messages R fit 6 bits
because their magnitude is at most 31. The offset is 3 bits (0 to 7).

For each check row (lane) of a layer of weight w, the positions k = 0 to w-1 are taken in order. L_k is the
posterior that the lane receives through the rotate for position k.


.. code-block:: text

   sat8(x)   = min(max(x, -127), 127)
   Q_k       = sat8(L_k - R_old(k))
   m_k       = min(|Q_k|, 31)
   sign(Q_k) = 1 if Q_k < 0, else 0                (zero is positive)

   start:      min1 = 31, min2 = 31, idx = 0, parity = 0
   each k:     if m_k < min1:   min2 = min1, min1 = m_k, idx = k
               elif m_k < min2: min2 = m_k
               parity = parity xor sign(Q_k)

   write-back: mag      = max((min2 if k == idx else min1) - offset, 0)
               s_k      = parity xor sign(Q_k)
               R_new(k) = -mag if s_k else mag
               L_new    = sat8(Q_k + R_new(k))

The edge-sign store keeps s_k of each edge. In the next iteration R_old(k) is formed in the same way from the
stored min1, min2 and idx of the layer, the stored s_k and the sector's offset. R_old is 0 throughout the first
iteration of a sector, and the first read of a column in that iteration (first-touch flag) takes L = P.

The window port uses the same saturation. A column is touched once the first write-back of it in the sector has
been done.

.. code-block:: text

   extrinsic:  untouched column   0 in all lanes
               touched column     sat8(L - P)
   refresh N:  untouched column   P := N
               touched column     L := sat8(L + N - P), then P := N

The decoder always runs the configured number of iterations. A sector decoded without refreshes, or with
refreshes that carry unchanged LLRs, equals bit for bit a plain sequential layered decoder that takes layers 0
to 27 and, within a layer, the circulants in ROM order, with the rules above. That decoder is the reference model
in ``model/``.


Pipeline
--------

One circulant enters the pipeline each cycle. Cycle numbers count from the cycle t in which the circulant is in
R0. An SRAM access in cycle x applies the registered address, data, write enable and chip enable during x. The
macro samples them at the end of x, and read data is valid in x+1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Cycle
     - Work
   * - ROM
     - t-1 or earlier
     - Parity-check ROM read (column, shift, first and last touch, layer end).
   * - R0
     - t
     - Posterior read access (bank from the column map). Prior read access for a first touch in iteration 1.
       Edge-sign read access from iteration 2 (bank l mod 5, address ``sign_base`` + position). Scoreboard
       lookup, bypass and stall decision.
   * - R1
     - t+1
     - SRAM data, bank mux, source mux (posterior bank, prior, bypass).
   * - R2
     - t+2
     - Forward rotate stage 1. Each half (lanes 0 to 63, 64 to 127) rotates by shift mod 64.
   * - R3
     - t+3
     - Forward rotate stage 2. Lanes k and k+64 are exchanged where needed.
   * - R4
     - t+4
     - Q = sat8(L - R_old).
   * - R5
     - t+5
     - Min update with Q. Q is loaded into the operand write register, which is placed near the operand macros.
   * - R6
     - t+6
     - Operand SRAM write access, except for the last circulant of the layer, whose Q stays in the trail register
       of the layer's parity.
   * - close
     - S+w+5
     - The layer's final minima move to the write-back set of its parity (S is the R0 cycle of position 0, w the
       row weight).
   * - W0
     - WB+i
     - Operand read access for position i (the trail register for the last position).
   * - W1
     - WB+i+1
     - R_new.
   * - W2
     - WB+i+2
     - L_new.
   * - W3
     - WB+i+3
     - Inverse rotate stage 1 (local, by -shift mod 64 in each half).
   * - W4
     - WB+i+4
     - Inverse rotate stage 2 (exchange).
   * - W5
     - WB+i+5
     - Posterior write access and edge-sign write access. The write data is also the bypass source.

R1 holds the SRAM access (218 ps in the macros' typical-only Liberty view, an estimate) and two muxes. The ROM is
read ahead of R0 because a ROM read and the scoreboard lookup do not fit one cycle together (DR-24).

Write-back start and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without bubbles layer l+1 starts at S(l+1) = S(l) + w(l). The last min update of layer l is at S(l) + w(l) + 4,
and the close follows one cycle later. Write-back starts elastically, so that only one layer is in W0 in any cycle:

.. code-block:: text

   WB(l) = max(close(l) + 1, WB(l-1) + w(l-1))
         = max(S(l) + w(l) + 6, WB(l-1) + w(l-1))

The read-to-write-back latency of position i is (WB(l) + i + 5) - (S(l) + i) = WB(l) - S(l) + 5. A layer that
starts write-back on its close has latency w + 11. For the previous layer's write-back to hold layer l back,
WB(l-1) + w(l-1) = S(l) + w(l-1) + 6 must exceed S(l) + w(l) + 6, which happens only when a 42-layer is followed
by a 41-layer. That layer then has WB(l) - S(l) = 48 and latency w + 12 = 53. Each further 41-layer inherits the
same 48 cycles, and the next 42-layer is back on its close (48 = 42 + 6). Call delta(l) the delay past the close,
0 or 1. Latency is w + 11 + delta, at most 53 cycles, within the allowed row weight plus 13 (54 for a 41-layer).

The lane state holds five sets of 17 bits a lane: the running minima, two write-back sets selected by layer parity,
the current R_old set and the next R_old set. Layer l uses its write-back set until W1 of its last position, in
cycle WB(l) + w(l), which is at most S(l) + 2w(l) + 7. The next layer of the same parity overwrites the set at
S(l) + w(l) + w(l+1) + w(l+2) + 5. With one set, layer l+1 would close one cycle before layer l's last R_new
after two 41-layers (DR-3).

Operand store timing
~~~~~~~~~~~~~~~~~~~~

Layer l writes operand bank l mod 2 at address k for positions k = 0 to w-2 in R6, cycle S(l) + k + 6, and reads
them in W0 from WB(l). The last position uses the trail register of the layer's parity. The reads of layer l start
after its writes end, because WB(l) is at least S(l) + w(l) + 6. The same bank is next written by layer l+2,
from S(l+2) + 6 = S(l) + w(l) + w(l+1) + 6, while layer l's last read is at WB(l) + w(l) - 2 =
S(l) + 2w(l) + 4 + delta(l). They do not meet as long as

.. code-block:: text

   w(l) + delta(l) <= w(l+1) + 1

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Layer l
     - w(l+1)
     - w(l) + delta
     - w(l+1) + 1
     - Cycles to spare
   * - 41 on its close
     - 41
     - 41
     - 42
     - 1
   * - 41 after a 42-to-41 step
     - 41
     - 42
     - 42
     - 0
   * - 42
     - 41
     - 42
     - 42
     - 0
   * - 41, either delay
     - 42
     - 41 or 42
     - 43
     - 1 or 2

In the two rows with nothing to spare, layer l's last read falls in the cycle before layer l+2's first write. A
write in R5, the min-update stage, would come one cycle earlier, the condition would become
w(l) + delta(l) <= w(l+1), and both rows would collide after each 42-to-41 step (SR-5). A second trail register
would also cure it. The write in R6 gains the same cycle with one register stage near the macros, so one trail
register per parity is enough. The trail register of layer l is read by WB(l) + w(l) - 1 and next written by
layer l+2 at S(l+2) + w(l+2) + 5, more than 30 cycles later.

Minima and edge-sign timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the R0 window of layer l, the minima store writes the 9 closed words of layer l-1 while R0 is at positions
8 to 16 of layer l, after that layer's close at S(l) + 5. It then reads the 9 words of layer l+1, its next R_old
set, at positions 20 to 28. The 18 accesses lie inside the 41 or more positions of the window, one a cycle, and
bubbles at R0 move them with the layer. Without bubbles the first write comes 3 cycles after the close and the
last read at least 13 cycles before layer l+1 starts, which the generator checks.

The edge-sign store reads layer l in R0 while W5 writes layers l-1 and l-2, since the longest write-back of layer
l-3 ends before S(l). Banks l mod 5, (l-1) mod 5 and (l-2) mod 5 differ for each l, the wrap from 27 to 0
included (layers 26, 27 and 0 use banks 1, 2 and 0).


Memories
--------

All stores use single-port macros of the ASAP7 platform behind the wrappers ``ldpc_sram_64x256``,
``ldpc_sram_256x128`` and ``ldpc_sram_256x256``. The macro instance paths carry the unit and indices
(``u_posterior`` bank b and quarter q, ``u_prior`` row r and macro m, ``u_operand`` parity p and quarter q,
``u_message`` sign bank k and the minima macro), and the flow finds macros by master and name.

.. list-table::
   :header-rows: 1
   :widths: 11 17 7 17 27 21

   * - Store
     - Macro
     - Count
     - Arrangement
     - Address map
     - Accesses a cycle
   * - Posterior
     - ``fakeram7_64x256``
     - 20
     - 5 banks of 4 quarters
     - Column c at bank b(c), address a(c) from the column map, at most 64 columns a bank. Quarter q holds lanes
       32q to 32q+31, lane 32q+i at bits 8i+7:8i.
     - One a bank: the R0 read (none when bypassed), the W5 write in another bank, and the output or window
       port in a third bank.
   * - Prior
     - ``fakeram_256x128``
     - 12
     - 2 rows of 6 macros
     - 512 slots, slot = (288n + c) mod 512 for internal sector number n (mod 16). Row = slot[0], address =
       slot[8:1]. LLR j at bits 6j+5:6j of the 768-bit row, macro m holds bits 128m+127:128m.
     - One a row: the R0 first-touch read, the window port only in a cycle without an R0 prior read, then the
       first-pass writer.
   * - Edge sign
     - ``fakeram_256x128``
     - 5
     - Bank k holds layers l with l mod 5 = k
     - Address ``sign_base(l)`` + position, where ``sign_base`` is the sum of the weights of the earlier layers
       in the bank. Bit j is the sign of check lane j.
     - One a bank: the R0 read of layer l, the W5 write of layer l-1 or l-2 in another bank.
   * - Minima
     - ``fakeram7_256x256``
     - 1
     - One macro
     - Layer l at words 9l to 9l+8. Lane j at bits 17j to 17j+16 of the 2,176-bit row, word k holds bits
       256k to 256k+255.
     - One: 9 writes at positions 8 to 16 and 9 reads at positions 20 to 28 of each layer window.
   * - Operand
     - ``fakeram7_64x256``
     - 8
     - 2 parity banks of 4 quarters
     - Layer l in bank l mod 2 at address = position (0 to w-2). Quarter q holds check lanes 32q to 32q+31,
       lane 32q+i at bits 8i+7:8i.
     - One a bank. The R6 writes of layer l do not meet the W0 reads of layer l-2 in the same bank.

Each 17-bit minima entry holds min1, min2, idx and parity. Their order within the entry is left to the RTL,
because nothing outside the lane state reads it. An edge-sign bank holds at most six layers (250 words), and the
minima store 252 words. The project's simulation models of the three macros in ``sim/`` replace the word on a
write and give read data in the cycle after the access. The design uses read data only in that cycle, because the
kit's model of ``fakeram_256x128`` drives X when chip enable is low.


Crossbar
--------

The forward rotate gives check lane j the posterior lane (j + s) mod 128. It is split into a local rotate and an
exchange. With s = 64h + r (h is 0 or 1, r is 0 to 63), the two stages are:

.. code-block:: text

   stage 1 (R2):  A_g[k]      = in[64g + (k + r) mod 64]          g = 0, 1 and k = 0 to 63
   stage 2 (R3):  out[64g + k] = A_(g xor h xor (k + r >= 64))[k]

The inverse rotate on write-back gives posterior lane p the check lane (p - s) mod 128 and is split in the same
way with (-s) mod 128 (W3 and W4). The source mux in R1 chooses among the posterior bank (5 x 1,024 bits), the
prior slot (768 bits, each LLR sign-extended to 8 bits) and the bypass (1,024 bits).

Lanes 0 to 63 sit in the west half of the lane band and lanes 64 to 127 in the east half. Only the exchange stage
crosses the middle. In that stage each of the 128 output lanes may need the 8-bit value of its partner lane in
the other half, so a rotate puts 128 x 8 = 1,024 wires across the middle.

A plain logarithmic rotate has stages that move by d = 1, 2, 4 to 64 lanes. With the lanes in order, a stage with
d below 64 carries d lanes across the middle in each direction (2d in all), and the stage with d = 64 carries all
128. That is 2(1 + 2 + 4 + 8 + 16 + 32) + 128 = 254 lanes, or 2,032 wires a rotate. A folded lane order (0, 127,
1, 126 and so on) puts lanes 96 to 127 and 0 to 31 on one side and lanes 32 to 95 on the other. These are again
two arcs of 64 lanes on the ring of 128, and a move by d still crosses 2d lanes, so the folded rotate also needs
2,032 wires (SR-4). For both rotates the split form needs 2,048 wires across the middle against 4,064.


Sequencer and schedule
----------------------

The sequencer reads the ROM in schedule order, one entry a cycle, and counts iterations and sectors. The ROM is
read 32 entries ahead of R0, and a 32-entry shift register carries the entries to R0. Its contents, from the entry
in R0 onward, are the look-ahead that the window port checks. Bubbles at R0 hold the shift register.

The number of iterations (1 to 8, default 8), the window length K (1 to 6, default 2) and the offset (0 to 7,
default 1) are latched at each sector start. One circulant enters R0 each cycle, so an iteration takes 1,152
cycles and eight iterations 9,216 cycles, with no slack against the sector time. The next sector starts in the
cycle after the last R0 of the current one if all its 288 columns are in the prior ring, and R0 bubbles until then.
The throughput figure is ``FIGURE sector_cycles N`` from the workload run of the testbench, the number of cycles
between consecutive ``dec_last`` handshakes in steady state, with eight iterations, first-pass LLRs at the line
rate (one quarter beat every 8 cycles), refresh traffic in the window and ``dec_ready`` high. The goal is at most
9,216.

The generator places 26 columns as bypass pairs, one for each pair of layers x and x+2 with x from 0 to 25.
Layer x+2 reads such a column in the cycle in which layer x writes it back, so every iteration, the first of a
sector included, has 26 bypasses. Every other read of a column comes at least 31 cycles after its previous
write-back. No pair crosses the wrap from layers 26 and 27 to layers 0 and 1. At a sector hand-over the next
sector's first read of such a column would fall in the cycle of the last write-back of the current sector, before
the output port can read the column, and R0 would stall at every hand-over.


Scoreboard and R0 rules
-----------------------

The scoreboard keeps three flags for each column.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Flag
     - Set
     - Cleared
     - Used by
   * - In flight
     - R0 reads c.
     - W5 writes c. A set in the same cycle wins.
     - R0 stalls, refresh ownership.
   * - Awaiting output
     - W5 writes the last touch of c in the last iteration.
     - The output port reads c.
     - Output port, next sector's first touch, refresh ownership.
   * - Touched
     - W5 of the sector writes the first-touch circulant of c in iteration 1.
     - Sector start, for every column.
     - Window port (extrinsic and refresh forms).

Each pipeline entry carries its sector from R0 to W5. The previous sector's last write-backs fall in the first
cycles of the next sector, and they set no touched flag of the new sector and do not close its window.

R0 applies these rules, which form the block's ordering protocol:

- Bypass. If W5 writes column c in the cycle in which R0 reads c, and the read is not the first touch of a new
  sector, R0 issues no SRAM read and R1 takes the W5 write data.
- Dirty stall. If c is in flight and not bypassed, R0 stalls. The generator's schedule does not produce it, and the
  rule is a safeguard.
- Bank stall. If c is read from its posterior bank and that is the bank that W5 writes in that cycle, R0
  stalls. A bypassed read and a read of the prior take no bank stall.
- First touch of a new sector. The read takes the prior slot, and it stalls while c is in flight or awaiting
  output from the previous sector. An entry that reads the prior holds no posterior bank, also while it stalls
  (OM-1).
- Sector start. R0 bubbles at a sector boundary until the next sector's 288 columns are in the prior ring.

Stalls enter only as bubbles at R0, and the stages after R0 run on. The window port never stalls R0. The window
port and the output port use a posterior bank only when it is neither the bank held by the entry in R0 nor the
bank that W5 writes. The two ports share one read path, and the output port has priority.

R1 and the window port also share one read path of the two prior rows. The window port therefore reads or writes
the prior only in cycles in which the entry in R0 does not read the prior, on either row. This is stricter than a
rule by row. The first 92 entries of iteration 1 are all first touches, so the first extrinsic beat of a sector
comes up to about 90 cycles later than a rule by row would allow. The first-pass writer takes a row that the R0
entry does not read, and it yields to any request of the window port.

These rules were model-checked in Murphi before their RTL was written, with a message model and a cycle model of
the pipeline. The models, their sizes, what they leave out and their results are in the *Ordering protocol
models*. Their four findings are OM-1 to OM-4 of the *Kayagum-LDPC design review*, and each counterexample is a
case of the protocol run of the testbench.


Window port
-----------

The window port serves the sliding-window detector while a sector decodes. The window opens at the sector start
and closes at the earlier of the last R0 of iteration K, where K is clamped to the sector's iterations, and the
sector's first final write-back, the first W5 that sets an awaiting-output flag (OM-2). The final write-back comes
first only when the sector runs K iterations or fewer. In the generated code it is the write-back of column 0,
whose last read is entry 412 in layer 10, 465 cycles after the start of the last iteration when R0 has no bubbles.
Once closed, the window stays closed for the sector.

The port runs one job at a time. A job is a refresh (a gathered column of new LLRs for the decoding sector) or an
extrinsic column, and a waiting refresh goes first.

A refresh job may take column c only when c is not in flight, not awaiting output and not among the 32 look-ahead
entries. It reads the prior of c as it takes ownership, then the posterior if c is touched, computes the new values
a quarter a cycle, and commits the posterior (of a touched column) and the prior in one cycle in which both are
free. The flags and the look-ahead are checked one cycle before ownership is taken, and the commit must come within
31 cycles of that check, or the job aborts without writing. A read of the job that is still on its way when the job commits or
aborts is cancelled, so it never lands in the buffers of the next job (LR-1). Since R0 advances at most one entry a cycle, a column
outside the look-ahead is read 32 cycles later at the earliest, and the commit is visible to that read. The rules
apply to untouched columns as well, so a prior-only refresh cannot race the column's first read (SR-3). An aborted
refresh is tried again while the window is open. A refresh that owns its column at the close may still commit, and
any other refresh held at the close is dropped and counted.

Extrinsic jobs only read, so they take no ownership, and neither the flags nor the look-ahead hold them back.
The walk takes columns 0 to 287 in order, from column 0 at each sector start, and starts again at column 0 after
column 287 while the window is open. It reads the prior and the posterior of the next column while the beats of
the last one still leave, and the touched flag sampled with the posterior read chooses between 0 and
sat8(L - P). The read column is held until the beat buffer is empty. Its four quarters are then computed, one a
cycle, into the buffer (quarter 0 into the beat register at the port, quarters 1 to 3 into registers of their
own), and the beats leave from there, so a refresh never waits for ``det_ext_ready``. A refresh that arrives
throws the held column away, and the walk reads that column again after the refresh. An extrinsic therefore
includes every refresh committed before its read and never falls between the two writes of a refresh (DR-16).
The close and a sector start also throw the held column away, while beats already in the buffer still leave.

Each quarter has its own 32 lanes of the port's arithmetic beside its own part of the buffers, so that no step
gathers a quarter from across the band. The prior read is turned into N - P (N is 0 for an extrinsic) in the
cycle after it lands, before the first step can start, so a step adds one term to the posterior and saturates.

Each extrinsic beat carries on ``det_ext_sector`` the tag of the sector whose column was read. The tag is latched
with the read and travels with the beats, so beats held across a sector start keep the earlier sector's tag
(OM-3). The port-level rules are in the *Kayagum-LDPC interface*.


Sector hand-over and prior ring
-------------------------------

A sector starts once all 288 of its columns are in the prior ring. Its first iteration takes each column's first
read from the prior slot, so no pass initializes the posterior store. Internal sector n uses slots
(288n + c) mod 512. Because 288n mod 512 repeats every 16 sectors, n is kept mod 16. Row slot[0] equals c[0],
because 288n is even, so consecutive columns alternate rows. The first touches of iteration 1 come in column
order, and the first-pass writer can use the row that R0 leaves free.

The first-pass LLRs of the next sector are gathered into whole columns, because a quarter beat is not a whole
number of prior macros and the macros have no write mask, and each column is written into its slot while the
current sector decodes. The slots of the gathering sector's columns 224 to 287 are the decoding sector's slots of
columns 0 to 63. Those columns wait until the decoding sector's window has closed and the window port has ended
its job and received its last prior read (OM-4). The next sector's first-pass beats are held until the gathering
sector has started.

The limit K <= 6 follows from the line rate. One quarter beat every 8 cycles brings a column every 32 cycles. The
next sector's first-pass beats can begin in the cycle in which the current sector starts, so its column 224 can
arrive 224 x 32 = 7,168 cycles after that start. The window closes at the last R0 of iteration K at the latest,
about 1,152K cycles after the start, and the job in progress ends at most 31 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - K
     - Window closed (cycles after start)
     - Column 224 against the close
   * - 6
     - 6,912
     - arrives 256 cycles after the close
   * - 7
     - 8,064
     - waits 896 cycles, with ``det_llr_ready`` low for refreshes too

The output reads a column once its last write of the last iteration is done, and the next sector's first write of
that column waits until the output has read it.


Clocks and reset
----------------

``clk`` (0.714 ns in the functional mode) runs the whole datapath and all ``det_*`` and ``dec_*`` ports.
``apb_clk`` (5.0 ns) runs the register file. The two are asynchronous, and both run at 10 ns in scan shift.

``rst_n`` and ``apb_rst_n`` are active low. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain (``ldpc_reset_sync``, non-scan flops with asynchronous clear), which
``test_mode`` bypasses. All other registers have a synchronous reset, or none in pure datapath, because no ASAP7
scan flop has an asynchronous reset. The clock runs during reset. Ready and valid outputs are forced low while
their domain's synchronized reset is asserted, and since the synchronizer output falls asynchronously this takes
effect before any clock edge. The gates that force the ``clk`` ports low take a third flop after the
synchronizer (``port_reset_n``, asserted asynchronously with the others) that drives nothing else, so the
assertion reaches the ports without passing through the reset tree. The ports open one cycle after the domain
leaves reset, and the gather accepts a beat only once they are open. Nothing is queued for an output in that
cycle. Clock gates (``ldpc_clock_gate``, ``ICGx1_ASAP7_75t_R``) have their enable forced on
while their domain is in reset, so gated registers reset too, and their test enable is ``scan_en``.

Settings and status cross between the domains by a four-phase request and acknowledge that runs continuously. In
each round the ``clk`` side takes a stable copy of CONFIG and the ``apb_clk`` side a stable copy of the status
words. The ``clk`` side latches its copy at each sector start. After either reset the loop starts again, and the
``clk`` side uses the reset values until its first round completes. Single bits cross through
``ldpc_sync_bit``.


Test
----

All registers except the two reset synchronizers are scan registers after insertion. There are 32 chains, each
in one clock domain, stitched by placement after the first global placement. One chain is in the ``apb_clk``
domain and 31 are in the ``clk`` domain, balanced in length (design decision, since the register file holds a
small share of the flops). No chain ends on the first stage of a synchronizer, so that no scan output follows a
flop that samples another domain directly. In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at
10 ns, ``scan_en`` opens the clock gates and ``test_mode`` bypasses the reset synchronizers. The RTL declares
``scan_in[31:0]`` and ``scan_out[31:0]`` and ties ``scan_out`` low until stitching.


Power
-----

Sign-off takes 3 mW for each SRAM macro, 138 mW for the 46 macros, about 0.2 A at the nominal 0.7 V. The
standard-cell power comes from the activity of the testbench's workload run. Static IR drop must stay within 3%
of the supply on each rail (21 mV at 0.7 V), the whole budget of this one-level block.

The grid has M1 and M2 rails, M5 and M6 straps, a macro grid on M5 across the SRAMs' M4 supply stripes, and M8
and M9 straps that are the block's supply pins. The SRAMs carry their VDD and VSS as M4 stripes across their
width at 0.768 um pitch, so M5 straps crossing them connect without extra layers.


Floorplan
---------

The core is a rectangle of about 3:2 at 56% utilization, counted as standard cells at the size of their scan
flops and macros over the core area. Signals route on M1 to M7. The 46 macros take 70,240 um².

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 18 20

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
     - Pin edge
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 28
     - 43,571
     - 46.8 um, M4
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 17
     - 23,876
     - 84.0 um, M4
   * - ``fakeram7_256x256``
     - 33.25 x 84.00
     - 1
     - 2,793
     - 84.0 um, M4

All signal pins of each macro sit on its left edge on M4, so macros keep orientations that leave the pin edge
vertical (R0, MX, MY or R180). Turned by 90 degrees, the pin edge would lie along the M4 direction and the pins
could not escape.

Arrangement
~~~~~~~~~~~

- The prior ring stands as six stacks of two ``fakeram_256x128`` in the south-west corner. The two rows of each
  macro pair face one 12 um channel.
- The posterior store forms the north tier over the full core width, two rows of ten. The pairs face 20 um
  channels, and the width left over stands as gaps between the pairs. Quarters 0 and 1 of each bank lie west of
  the middle channel and quarters 2 and 3 east of it, so bank data reach their lanes without crossing the middle
  (design decision).
- The south tier lies east of the ring. The operand pairs of quarters 0 and 1 stand stacked two high at its west
  end and those of quarters 2 and 3 at its east end, each under its half of the lanes. The edge-sign and minima
  macros stand between them in three pairs under the middle of the band, each pair around a 12 um channel.
- The lanes, both rotates, the source mux and the check arithmetic fill the band between the tiers, lanes 0 to 63
  west and 64 to 127 east of the middle, the centre of the middle north channel. Above the ring the band reaches
  the west edge.
- Standard cells are placed freely. Placement regions or seeding that held the lane halves apart made every
  figure worse.
- Detector links enter on the west edge between the ring and the north tier, decoded output leaves on the east
  edge at the middle of the band, and APB is on the north edge over the ring. ``clk`` and ``test_mode`` are on the
  south edge at the first channel of the ring, and the scan ports run along the south edge east of the ring with
  ``scan_en`` and ``rst_n`` in their middle (pin table in the *Kayagum-LDPC integration notes*).

The first candidate put the prior ring as four stacks of three on the west edge, the north tier east of it and
the operand row over the sign and minima row in the south. Its first placement (r1) left a band of 112.6 um and
put 25% of the die over capacity at global routing, with a peak of 199% in the band and -876 ps on the
global-route estimate. 7,551 nets crossed the middle against 2,345 M4 and 1,759 M6 tracks. Stacking the operand
pairs at the ends of the south tier (r4) lowered that tier from 130.8 to 93.6 um and raised the band to 149.8 um,
but the peak stayed at the north-west neck, where the three-high ring rose above the bottom of the north tier and
left a gap of 9 um. Six stacks of two in the corner with the north tier over the full width (r5) brought the
overflow down to 9% of the die with a peak of 136%, and the placement slack from -131 to -32 ps. ``rst_n`` moved
from the south-west corner to the middle of the south edge after r1, because its paths to the forced-low outputs
on the west and east edges missed by 141 ps. The runs are recorded in the run record *Placement runs r1 to r7:
the lane band and the macro arrangement*.

Pin channels
~~~~~~~~~~~~

Macros stand with their pin edges in pairs facing a shared channel, 20 um wide in the north tier and 12 um
elsewhere. A ``fakeram7_64x256`` brings 521 signal pins out of one 46.8 um edge on M4, one on each M4 track
(0.048 um) in four groups, so each escape needs a separate M4 track into the channel and a via stack up to M5 or
M7. A 12 um channel holds 770 vertical tracks (M3 at 0.036 um, M5 at 0.048 um, M7 at 0.064 um) for the 1,042
escapes of two facing edges in one row. The rest climb over the macros on M5 and M7, which give about 1,210
vertical tracks across each ``fakeram7_64x256``. The registers that drive SRAM inputs sit at the channel mouths
and are duplicated for buses that span several macros.

Sizes and margins
~~~~~~~~~~~~~~~~~

The parts of the arrangement measure, before halos:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Part
     - Sum
     - Size (um)
   * - Prior ring
     - 6 x 16.72 + 3 channels x 12, by 2 x 84
     - 136.3 x 168.0
   * - North tier
     - 10 x 33.25 + 5 channels x 20 + 4 gaps, by 2 x 46.8
     - core width x 93.6
   * - Operand stack, one at each end
     - 2 x 33.25 + 12, by 2 x 46.8
     - 78.5 x 93.6
   * - Sign and minima pairs
     - 5 x 16.72 + 33.25 + 3 channels x 12, by 84
     - 152.9 x 84.0
   * - Lane band, east of the ring
     - core height less 2 x 93.6
     - 149.8 at a core height of 336.96

The outline is fixed at the RTL freeze from the netlist of that synthesis (133,314 cells with the macros, run
r20). Its standard cells take 23,730 um² at the size of their scan flops and the macros 70,240 um², so 56%
utilization needs a core of 167,804 um². At 3:2 that is 334.5 um high, which rounds down to 332.64 um (154 rows
of 2.16 um, a whole number of M4 pitches), and the width follows as 504.58 um, rounded up to the site grid of
0.432 um. A margin of 4.32 um on each side gives the die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Size (um)
     - Area (um²)
   * - Core
     - 504.576 x 332.64
     - 167,842
   * - Die
     - 513.216 x 341.28
     - 175,150

The specification's goal for the die is at most 175,200 um². The floorplan script takes the core as these
constants and fails if a netlist fills more than 58% of it, two points over the plan, since the clock tree and
repair need the rest. The south edge sets the least core width, 503.3 um, as the ring, both operand stacks, the
sign and minima pairs and four gaps of 14 um, and the gaps between the north tier pairs must stay at 14 um or
more; the script fails on either.

Across the middle of the band at 149.8 um, the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch) give
3,120 and 2,340 tracks, 5,460 in all. The two split rotates need 2,048 of them (38%). Plain or folded logarithmic
rotates would need 4,064 (74%) and leave too few for local wiring, vias and the M6 straps. The other buses that
cross the middle run over the tiers on M6.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Bus across the middle
     - Wires
     - Route
   * - Forward and inverse rotate exchange stages
     - 2,048
     - band, M4 and M6
   * - Prior data of lanes 64 to 127 (R1 and window port)
     - 384
     - north tier, M6
   * - Refresh LLRs of lanes 64 to 127
     - 384
     - north tier, M6
   * - Extrinsics of quarters 2 and 3
     - 512
     - north tier, M6
   * - Hard decisions of lanes 0 to 63 to the output port
     - 64
     - north tier, M6
   * - Edge-sign read and write data of the far half
     - 128
     - south tier, M6
   * - Minima word, read and write
     - 512
     - south tier, M6

The window port computes the refresh and extrinsic values of lanes 64 to 127 in the east half, next to their
posterior quarters, which is why the refresh LLRs and extrinsics cross rather than the posterior data (design
decision). Control wires across the middle (shift amounts, enables, bank selects) are under 100.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge at the first channel of the prior ring, and the farthest sinks, the clock pins of
the north-east posterior macros, are about 800 um away in Manhattan distance. The clock pin of each macro is at
the top end of its pin edge (46.6 um up on a ``fakeram7_64x256``, 83.6 um up on the 84 um macros). Insertion
delay must stay within 380 ps to every sink and skew within 60 ps over all ``clk`` sinks, SRAM clock pins
included. The tree runs a placed trunk of six SLVT BUFx16f on M6 and M7 under a non-default rule (0.288 um, the
third width of their tables, at twice the spacing): at the pin, at the top of the climb up the ring's first
channel, in the ring's middle channel, east of the ring halfway to the tap's column, below the tap and at the tap,
which stands at the mean place of the registers. The stops are taken from the macros alone, and no stage runs much
over 110 um. The tree below the tap is built of SLVT buffers, with its leaves aimed at 65 ps of slew at the
registers and every clock pin bounded at 80 ps at the slow corner on the tree's estimates, so that B0, which keeps
A0's tree, meets its 90 ps. The SRAM clock pins hang on a branch of their own from the tap and are balanced
ahead of the register mean inside the skew window, with the advance budgeted at the fast corner where it is
smallest, so that the SRAMs' 50 ps input hold (typical-only view, an estimate) needs few buffers.

Insertion is budgeted by segment at the slow corner without derates: port and trunk to the tap 120 ps, tap to a
clock gate 110 ps, the gate 15 ps, behind the gate 110 ps, and 25 ps for routing, or 235 ps from the tap to an
ungated register. ``make clock_segments`` measures each sink's segments and fails over a budget. The trunk alone
takes about 200 ps on this path, so the budgets and the 380 ps limit are not met (run record *Clock insertion:
segments and three attempts*).

Measured figures
~~~~~~~~~~~~~~~~

The figures below come from the synthesis at the RTL freeze, the placement run r7 and the workload run of the
testbench on the frozen RTL. The r7 netlist (144,311 cells) predates the trim of the RTL to the freeze. Clock
tree, routing, static IR drop and sign-off figures are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Figure
     - Value
     - Run
   * - Synthesized cells
     - 126,979
     - synthesis at the freeze
   * - Registers
     - 34,818
     - synthesis at the freeze
   * - Area with macros
     - 88,913 um²
     - synthesis at the freeze
   * - Standard-cell area
     - 20,283 um²
     - synthesis at the freeze
   * - Core and utilization
     - 506.30 x 328.32 um, 56.0% (509.76 x 336.96 um in r7)
     - A0 floorplan at the freeze
   * - Lane band height
     - 149.8 um
     - placement r7
   * - Nets across the middle (x 258.95 um)
     - 4,464
     - placement r7
   * - Worst setup slack at placement, on the global-route estimate
     - -34.0 ps, -135 ps
     - placement r7
   * - Worst hold slack with ideal clocks
     - +7.3 ps
     - placement r7
   * - ``FIGURE sector_cycles``
     - 9,216
     - workload

The synthesis run is recorded in *Synthesis cell count and the lane count*, which also gives the reason the
lane count stays at 128 although the count is above the estimate of about 80,000 cells.
