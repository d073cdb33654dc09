Kayagum-LDPC interface
======================

The decoder takes channel LLRs from the sliding-window detector on ``det_llr_*``, returns extrinsics to it on
``det_ext_*`` while a sector's window is open, and delivers hard decisions on ``dec_*``. All three are valid/ready
streams on ``clk``. Settings and status are 32-bit registers on APB in the ``apb_clk`` domain. The arithmetic and
the internal rules referred to below are specified in the *Kayagum-LDPC design plan*.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 0.714 ns functional, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, asserted asynchronously, released through a synchronizer.
   * - ``apb_clk``
     - in
     - 1
     -
     - Register clock, 5.0 ns functional, 10 ns in scan shift, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Reset of the ``apb_clk`` domain, as ``rst_n``.
   * - ``det_llr_valid``
     - in
     - 1
     - ``clk``
     - A detector beat is offered.
   * - ``det_llr_ready``
     - out
     - 1
     - ``clk``
     - The block can take a beat.
   * - ``det_llr_data``
     - in
     - 192
     - ``clk``
     - 32 LLRs of 6 bits. The LLR of lane 32q+i is at bits 6i+5:6i.
   * - ``det_llr_column``
     - in
     - 9
     - ``clk``
     - Block column, 0 to 287.
   * - ``det_llr_quarter``
     - in
     - 2
     - ``clk``
     - Quarter q of the column, lanes 32q to 32q+31.
   * - ``det_llr_next``
     - in
     - 1
     - ``clk``
     - 1 for a first-pass LLR of the next sector, 0 for a refresh of the decoding sector.
   * - ``det_llr_sector``
     - in
     - 2
     - ``clk``
     - Sector number mod 4 as the detector counts sectors.
   * - ``det_ext_valid``
     - out
     - 1
     - ``clk``
     - An extrinsic beat is offered.
   * - ``det_ext_ready``
     - in
     - 1
     - ``clk``
     - The detector can take a beat.
   * - ``det_ext_data``
     - out
     - 256
     - ``clk``
     - 32 extrinsics of 8 bits. Lane 32q+i is at bits 8i+7:8i.
   * - ``det_ext_column``
     - out
     - 9
     - ``clk``
     - Block column of the beat.
   * - ``det_ext_quarter``
     - out
     - 2
     - ``clk``
     - Quarter of the beat.
   * - ``det_ext_sector``
     - out
     - 2
     - ``clk``
     - Tag of the sector the extrinsic was read from.
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - A decoded column is offered.
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - The consumer can take it.
   * - ``dec_data``
     - out
     - 128
     - ``clk``
     - Hard decisions of one block column. Bit j is lane j.
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - 1 with column 287, the last beat of a sector.
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Transfer completes. 1 in each access phase out of reset.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Error response.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift. Opens the clock gates.
   * - ``scan_in``
     - in
     - 32
     - chain
     - Scan chain inputs, one a chain, timed to the chain's clock.
   * - ``scan_out``
     - out
     - 32
     - chain
     - Scan chain outputs, tied low until the chains are stitched.

``det_llr_sector`` and ``det_ext_sector`` were added after the second review. Without a sector tag, a first-pass
column that the detector lost left its sector short, and the next sector's first column filled the gap, so one
decoded sector mixed two (SR-1). A refresh that arrived late could land in the next sector's column (SR-2). With
the tag the block closes a short sector and refuses a refresh of another sector, and the detector can tell which
sector an extrinsic belongs to.

Values are two's complement. An LLR or posterior is positive for a bit 0, and codeword bit 128c + j is lane j of
block column c.


Handshake rules
---------------

A beat is transferred at a rising edge of ``clk`` at which valid and ready are both 1. Once the block raises
``det_ext_valid`` or ``dec_valid``, it keeps it and the beat unchanged until the transfer. The block's ready
outputs do not depend on the valid or data inputs of the same cycle. The block samples a ``det_llr`` beat only at
a transfer, so it does not rely on the detector keeping a beat offered, although a detector is expected to
(design decision).

``det_llr_ready`` is 1 when the ``clk`` domain is out of reset and both gather buffers can take a beat. It is
low in the cycle after each transfer, so the link takes at most one beat every two cycles. A beat that must wait
for a resource is taken and kept inside the block, and ``det_llr_ready`` stays low until it moves on. A testbench
must therefore not expect ``det_llr_ready`` to fall in any particular cycle.


Sector window
-------------

Refreshes are taken and extrinsics are sent only while the decoding sector's window is open (STATUS bit 6). The
window opens at the sector start and closes at the earlier of the last layer read of iteration K and the sector's
first final write-back, the first write-back after which one of its columns can be output. The final write-back
comes first only when the sector runs K iterations or fewer, and it then closes the window in the last iteration
before any column of the sector leaves on ``dec_*``. The *Kayagum-LDPC design plan* (section Window port) gives
the cycle. Once closed, the window stays closed for the sector.


Detector input
--------------

A column is four beats with one column, one ``det_llr_next`` and one sector tag, quarters 0, 1, 2 and 3 in that
order. The block gathers first-pass beats (``det_llr_next`` = 1) and refresh beats (``det_llr_next`` = 0) in two
separate buffers, so a first-pass column and a refresh column may interleave. Within one kind, a beat that does
not continue the gather in progress drops the partial column and starts a new gather if it is a quarter 0. A gather
continues when the beat has the same column and the next quarter.

A beat passes these filters in order. A beat removed by a filter does not reach a gather buffer and leaves the
gather in progress as it was (design decision).

#. A beat with ``det_llr_column`` above 287 is dropped.
#. A refresh beat is kept only while a sector decodes, its window is open and ``det_llr_sector`` equals that
   sector's tag.
#. A first-pass beat is kept or held according to the sector rules below.
#. The gather rule above applies. A beat that neither continues a gather nor is a quarter 0 is dropped
   (design decision). A beat that the gather rule drops is not kept.

First-pass sectors
~~~~~~~~~~~~~~~~~~

The first-pass side gathers one sector at a time, the gathering sector with tag g. Its tag is that of its first
kept beat, so a sector lost whole on the link costs no other sector. A sector is complete when it holds 288
distinct columns. A column gathered twice for one sector is written twice, the later LLRs hold, and the column
counts once (design decision). In the table, p is the tag of the sector that started last, which none has after
``rst_n``. A beat with tag p is read as a late beat of that sector and never as the start of a new one (design
decision).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - State
     - Beat tag
     - Outcome
   * - After ``rst_n``, before the first quarter-0 beat of column 0
     - any
     - Dropped. That beat starts the first sector, and its tag becomes g.
   * - Any state after the first sector start
     - p
     - Dropped (design decision).
   * - Gathering sector g, no beat kept yet
     - any other
     - Gathered, and the tag of the first kept beat becomes g (design decision).
   * - Gathering sector g
     - g
     - Gathered.
   * - Gathering sector g
     - any other
     - Sector g is closed early. Its missing columns are filled with zero LLRs, a partial gather is dropped, and
       sector g is complete. The beat is held until sector g starts and then begins the next sector.
   * - Sector g complete, waiting for the pipeline
     - g
     - Dropped (design decision).
   * - Sector g complete, waiting for the pipeline
     - any other
     - Held until sector g starts, then begins the next sector.

Tags count mod 4. A gathering sector that has kept a beat is also closed early, as in the table, after 4,096 cycles
in which ``det_llr_ready`` is high, no gathered column waits for its prior slot and no beat is kept for it. The
detector may therefore leave up to 4,000 cycles between two beats of a sector. A sector closed in this way starts
and is decoded like any other, so none whose beats the block has taken waits for a later sector.

A complete sector starts when the pipeline takes it. If no sector decodes and the previous sector's column 0 has
left on ``dec_*``, a sector starts within 8 cycles of its last beat, or, when closed early, within 600 cycles of the
beat or the time-out that closes it. While a sector decodes, the columns 224 to 287 of the gathering sector share
prior slots with the decoding sector's columns 0 to 63. Such a column waits in the first-pass buffer until the
decoding sector's window has closed and the window port's last job has ended. The first-pass columns may come in any
order. The window limit K of 1 to 6 assumes that they come in column order at the line rate, one beat every 8
cycles.

Refresh
~~~~~~~

A kept refresh column becomes a window-port job for the decoding sector and is applied in one step, between two
layer touches of the column or before its first. For an untouched column it replaces the prior, and for a touched
column it updates the posterior and the prior as given in the *Kayagum-LDPC design plan* (section Fixed point).
While ``dec_ready`` stays high, a refresh column whose last beat comes 2,304 cycles or more before the window closes
is applied. A refresh whose job owns its column at the close may still be applied, and is otherwise dropped and
counted. Any other refresh column that is gathered, in whole or in part, but not applied at the close is dropped.
The point at which a refresh is applied depends on traffic. A testbench can check a changed refresh against the
reference model applied at each point where it may land, before the column's first touch or between two touches
while the window is open, and one of these must match the decoded data.


Extrinsic output
----------------

While a sector's window is open, the block walks the columns 0 to 287 in order and starts again at column 0 after
column 287. The walk starts at column 0 at each sector start (design decision). Each column leaves as four beats,
quarters 0 to 3 in order, all from one read of the column. The walk starts at most one column every 7 cycles, so
with ``det_ext_ready`` high the first beats of two columns are at least 7 cycles apart. Its rate is otherwise free.

Each lane of an untouched column is 0. Each lane of a touched column is sat8(L - P), in -127 to 127, where L is the
posterior after a completed write-back of the column in this sector and P the prior at the same moment, including
all refreshes committed before the read. A testbench can check a beat against the reference model, which must
give the column that value after one of its write-backs in the sector. ``det_ext_sector`` is the tag of the sector
that was read, latched with the read, so beats held across the next sector start keep the earlier tag. The walk
reads the prior only in cycles in which the layers read no first touch, so the first beat of a sector waits for
the first touches at its start (*Kayagum-LDPC design plan*, section Scoreboard and R0 rules).

``det_ext_ready`` low stalls the beats and loses nothing. The beats of a column leave from a buffer, and the next
column moves into it only when it is empty, so a stalled link holds back the walk but never a refresh or a
first-pass beat. A refresh that arrives while a read column waits for the buffer throws that column away, and the
walk reads it again after the refresh. When the window closes, beats already in the buffer are still sent, a
column read but not yet in the buffer is dropped, and no further column is read (design decision).


Decoded output
--------------

Each sector leaves as 288 beats, columns 0 to 287 in order, with ``dec_last`` on column 287. Sectors leave in the
order in which they started. Bit j of ``dec_data`` is the hard decision of lane j of the final posterior, 1 when it
is negative. A column is offered once its last write of the last iteration is done. ``dec_ready`` low loses nothing.
It stalls the decoder once the next sector's first read of a column meets a column not yet output.


Registers
---------

The registers are 32 bits on APB (AMBA 3 APB, no ``pprot`` or ``pstrb``), 12-bit byte addresses, word aligned.
``apb_pready`` is 1 in each access phase out of reset, so transfers have no wait states. A write takes effect at
the end of its access phase, and read data and ``apb_pslverr`` are valid in the access phase. An address with
``apb_paddr[1:0]`` other than 0 is unmapped. An unmapped address and a write to a read-only register give
``apb_pslverr`` = 1, read data 0 and no effect (design decision for the read data and the low address bits).
Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 13 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONFIG
     - rw
     - 0x00000128
     - [3:0] iterations (1 to 8, reset 8). [6:4] window K (1 to 6, reset 2). [10:8] offset (0 to 7, reset 1).
   * - 0x004
     - STATUS
     - ro
     - 0x00000000
     - [0] decoding. [1] gathering. [3:2] current sector tag. [5:4] gathering tag. [6] window open.
   * - 0x008
     - SECTORS
     - ro
     - 0x00000000
     - [15:0] sectors completed (``dec_last`` transferred), wraps.
   * - 0x00C
     - DROP_COLUMN
     - ro
     - 0x00000000
     - [15:0] beats with a column above 287.
   * - 0x010
     - DROP_REFRESH
     - ro
     - 0x00000000
     - [15:0] refresh beats or columns dropped.
   * - 0x014
     - DROP_GATHER
     - ro
     - 0x00000000
     - [15:0] partial columns and stray beats dropped by the gather rule, both buffers.
   * - 0x018
     - DROP_SYNC
     - ro
     - 0x00000000
     - [15:0] first-pass beats dropped after reset or for their tag.
   * - 0x01C
     - FILLED
     - ro
     - 0x00000000
     - [15:0] first-pass columns filled with zero LLRs.
   * - 0x020
     - ID
     - ro
     - 0x4C445043
     - [31:0] constant, "LDPC" in ASCII.

CONFIG reads back the value written. The ``clk`` side interprets it when a sector starts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Written value
     - Used value
   * - iterations
     - 0, 1 to 8, 9 to 15
     - 1, as written, 8
   * - window K
     - 0, 1 to 6, 7
     - 1, as written, 6, and then at most the iterations used
   * - offset
     - 0 to 7
     - as written

The drop counters and FILLED saturate at 0xFFFF, and SECTORS wraps (design decision for the counters other than
DROP_COLUMN). Two events for one counter in one cycle both count. Status fields are defined as follows (design
decision where the field names leave it open). Decoding is 1 from a sector's start to the last R0 of its last
iteration. Gathering is 1 from the first kept beat of a first-pass sector to its completion. The current sector
tag is that of the decoding sector, or of the last one when none decodes, and the gathering tag that of the
gathering sector, or of the last one gathered. Until the gathering sector keeps a beat, the gathering tag is that of
the last sector gathered. Window open is 1 while the decoding sector's window is open. The
status counters reset only with ``rst_n`` and CONFIG only with ``apb_rst_n``.

The APB side reads copies of the status words, and the ``clk`` side uses a copy of CONFIG. A continuous four-phase
handshake refreshes both copies. A CONFIG write reaches the ``clk`` side, and a status change reaches the APB side,
within 100 ns at the functional clock periods (design decision, a bound on the RTL). The 100 ns count from the
transfer that causes the change, or, for a beat kept waiting inside the block, from the next cycle in which
``det_llr_ready`` is high. The fill and start of a sector closed early take up to 600 cycles, and the fields and
FILLED that they change count from the ``clk`` edge of each change. Either clock may stop once its domain has left
reset. The handshake then pauses, and each side keeps its last copy until a round completes. The ``clk`` side
latches its copy of CONFIG at each sector start, so a running sector keeps its settings.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Requests
     - Resource
     - Outcome
   * - Layer read and layer write-back of one column in one cycle
     - column
     - The read takes the written data (bypass). The column stays in flight.
   * - Layer read and write-back of other columns in one posterior bank
     - bank
     - The read waits one cycle.
   * - Refresh and the layer pipeline
     - column
     - A refresh takes only a column that is not in flight, not awaiting output and not among the next 32 layer
       reads. Layer reads never wait for it, and its result falls between two layer touches.
   * - Extrinsic and the layer pipeline
     - column
     - An extrinsic read takes any column and holds none. Layer reads never wait for it.
   * - Window or output port and the layer pipeline
     - bank
     - The port waits for a bank that neither the layer read nor the write-back uses.
   * - Output port and window port
     - bank
     - The output port goes first.
   * - Layer prior read, window port and first-pass writer
     - prior row
     - Served in that order. The window port waits while the layers read any prior row.
   * - Refresh and extrinsic of one column
     - column
     - One job at a time, a waiting refresh first. An extrinsic includes each refresh committed before its read.
   * - Refresh and the window close
     - window
     - A refresh whose job owns its column may still be applied, and is otherwise dropped and counted. Any other
       is dropped and counted.
   * - Refresh and first-pass write
     - prior slot
     - They do not share a slot. The gathering sector's columns 224 to 287 wait for the window close and the end of
       the window port's job.
   * - Output and the next sector's first write of a column
     - column
     - The first read of the next sector waits until the output has read the column, so the output carries the
       finished sector.
   * - Extrinsic and output of one column
     - column
     - The window closes at the sector's first final write-back, so no column is read for an extrinsic once a
       column of its sector can be output.
   * - Extrinsic beats and a sector start
     - tag
     - Beats keep the tag of the sector that was read.
   * - CONFIG write and a sector start
     - register
     - A sector that starts 100 ns or more after the write uses the new value. Closer than that the order is free.
   * - Status change and a status read
     - register
     - The read returns a copy at most 100 ns old. The order is free.


Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset. A reset input
that falls closer to a clock edge than the reset-to-output delay counts as falling after that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - ``rst_n`` asserted
     - ``det_llr_ready``, ``det_ext_valid`` and ``dec_valid`` fall at once, without a clock edge, and
       ``det_ext_ready`` and ``dec_ready`` are ignored. The decoding, gathering and output sectors are abandoned
       without ``dec_last``. Gather buffers, scoreboard flags, the window port, the sector numbering, the drop
       counters, FILLED, SECTORS and STATUS are cleared. SRAM contents are kept but unused, because the first
       iteration reads priors and no column is touched or awaiting output. The APB port keeps working. Status
       reads return the last copy taken before the reset until the first handshake round after the release
       (design decision).
   * - ``rst_n`` released
     - The domain leaves reset at the second rising edge of ``clk`` after the release, or the third when the
       release falls inside the synchronizer's sampling window. ``det_llr_ready``, ``det_ext_valid`` and
       ``dec_valid`` can rise from the next edge on. First-pass beats are dropped until a quarter-0
       beat of column 0. The ``clk`` side uses the CONFIG reset values until its first handshake round completes,
       which is long before a first sector can be complete.
   * - ``apb_rst_n`` asserted
     - ``apb_pready`` falls at once, so no transfer completes. CONFIG returns to 0x00000128 and the status copies
       read 0. The ``clk`` domain decodes on with its latched settings.
   * - ``apb_rst_n`` released
     - The domain leaves reset at the second (or third) rising edge of ``apb_clk``. A transfer held through the
       reset completes in its first access phase after the release. A sector that starts before the first
       handshake round after the release may use the previous CONFIG or the reset values, and later sectors use the
       reset values until CONFIG is written. Status reads return 0 until that round completes.

In test mode ``test_mode`` bypasses both synchronizers, and the reset inputs act directly. The ports open at the
release itself, and the first clock edge after it can transfer.


Dropped and counted
-------------------

The block takes and drops these beats, so the link does not hang on a detector fault.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Counter
   * - Any beat with ``det_llr_column`` above 287
     - DROP_COLUMN
   * - Refresh beat while no sector decodes
     - DROP_REFRESH
   * - Refresh beat after the decoding sector's window has closed (one a beat)
     - DROP_REFRESH
   * - Refresh beat whose tag is not the decoding sector's
     - DROP_REFRESH
   * - Refresh column, whole or partial, not applied when the window closes (one a column)
     - DROP_REFRESH
   * - Partial column interrupted by a beat of the same kind (either buffer)
     - DROP_GATHER
   * - Beat that neither continues a gather nor is a quarter 0
     - DROP_GATHER
   * - Partial first-pass column when its sector is closed early
     - DROP_GATHER
   * - First-pass beat after ``rst_n`` before the first quarter-0 beat of column 0
     - DROP_SYNC
   * - First-pass beat with a tag that the sector rules drop
     - DROP_SYNC
   * - Missing column of a sector closed early, filled with zero LLRs (one a column)
     - FILLED

A refresh column whose gather straddles the window close therefore counts once for the partial column and once
for each of its beats after the close.
