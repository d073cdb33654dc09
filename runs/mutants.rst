Mutant survivors
================

The sign-off mutant check passes its bars on the RTL of commit 5679000 (run of the checks bench, coverage and
mutants alone, 1,563 s). Five mutants survived it. Each was applied by hand, in its RTL form, to a copy of the
RTL and run through the twelve bench runs, and each was also probed with counters in the copy to see whether
its case occurs. The sign-off tool mutates one bit of the synthesized logic, which is narrower than the RTL
statement named below; in the wider form, survivors 4 and 5 fail all twelve runs on column 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Finding
   * - ``ldpc_scoreboard.sv:121``, the sector-start clear of ``touched[170]`` inverted
     - Not reached by the extrinsic walk, which fetches columns in order from column 0. Column 170 is first
       read by R0 entry 192, and the walk needs a free prior cycle for each column, which the first touches
       of entries 0 to 91 leave none of. In the probe only column 0 was ever read untouched (62 times over the
       twelve runs). The flag also chooses the form of a refresh job, and the refresh run now catches the
       mutant through that form (see below).
   * - ``ldpc_window_port.sv:148``, ``steps_left == 0`` stuck at 1 in ``start_refresh``
     - Equivalent at the ports. The case occurs 10 to 450 times a run. A refresh can then start up to four
       cycles earlier, but its first write into the buffers comes five cycles after its start, after the
       walk's last step, and reads already on their way are cancelled in both forms.
   * - ``ldpc_operand_store.sv:32``, ``~r5_layer_end`` stuck at 1 in the write
     - Equivalent. The extra write goes to address 40 or 41 in a cycle with no read of that bank. Address 41
       is never read, and address 40 is read only by 42-position layers after they write it themselves.
   * - ``ldpc_operand_store.sv:42``, reset of one SRAM enable bit held
     - Equivalent. The write enables reset on their own, so a held chip enable only reads during reset, and
       the rules of the reset leave no old store content read before it is written again.
   * - ``ldpc_posterior_store.sv:70``, reset of one SRAM enable bit inverted
     - As above.

The reset run gained a phase that asserts ``rst_n`` with one sector decoding (its window and refresh jobs
active), the previous one partly sent on ``dec`` and the next one gathering, and then checks that nothing
leaves after the release, that STATUS and SECTORS read 0 and that a fresh sector decodes exactly. Until then
the run's reset had come after the decoding sector had been sent, with the pipeline idle. The new phase
fails on mutants that leave the awaiting or in-flight flags or the sector tag set through a reset, which the
earlier run passed; it does not kill any of the five survivors.

The refresh run gained a fifth sector for the first survivor. It follows a sector that touched every column.
Column 170 is sent with the strongest LLRs of the other sign and restored by a refresh that is complete 8
cycles after the sector's first extrinsic beat, so after the free prior cycle at entry 92. Taken as untouched,
the column is owned at entry 124 and its prior committed in the next cycle, before its first read at entry 192,
and the sector must decode to the vectors. Taken as touched, the job waits for its posterior and four steps,
finds no free prior cycle within its budget (the next is entry 156), aborts at entry 155 and then meets the
column's look-ahead, so it lands after update 1, which decodes differently. The run fails when the refresh is
not complete within 16 cycles of the first extrinsic beat, when the column's first read moves out of entries
156 to 196, or when a later landing decodes like the one before the first read, since the case would then
not apply.

Each form of the mutant was applied by hand to a copy of the RTL and run with the new bench. A probe in a copy
of the bench showed the cycles above: with the RTL the job was owned at entry 124 and committed at entry 125,
with the mutant it was owned at entry 124 as touched, aborted at entry 155 and owned again at entry 247.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - Refresh run
     - Other eleven runs
   * - As committed
     - pass
     - pass
   * - ``touched[170]`` set at a sector start
     - fail, decoded data matches the refresh after update 1
     - pass
   * - ``touched[170]`` kept at a sector start
     - fail, as above
     - pass
   * - No sector-start clear of any column
     - fail, also on column 0's extrinsic
     - ``exact`` (zero_2it) and ``extrinsic`` fail on column 0, others not run

With the committed RTL, ``make bench`` passes all twelve runs, and the refresh run now ends at cycle 18,787
instead of 15,957 (2.6 to 3.8 s in three runs). ``signoff run --only lock,design,bench`` passes in Verilator
(bench 104 s). The mutant check of the whole sign-off run of A0 r22 (``runs/signoff_a0_fourth.rst``) passes its bars, and
the scoreboard's survivor is no longer among its survivors. Four remain, the other four of the table above
(``ldpc_operand_store.sv:47`` and ``:37``, ``ldpc_window_port.sv:148``, ``ldpc_posterior_store.sv:70``, the
last two drawn as control mutants). That run did not try the survivors for equivalence, since its proof ran
out of memory beside the other checks (the tool's process ended with signal 9), so the findings of the table
stand as the project's own reading.

Survivor of the mended gather
-----------------------------

The whole runs of A0 r24 (commits 9b34cff and 2a842d0) pass the mutant check with one new survivor, mutant 9:
``ldpc_gather.sv:431``, bit 1 of ``gather_tag + 2'd1`` stuck at 0 at a sector start. The increment gives the
gathering sector a provisional tag, and the sector takes the tag of its first kept beat in any case. By reading,
the provisional tag reaches no port of the decoder. ``tag_current`` decides a beat only once the sector has kept
one or is complete, the STATUS copy (``gathering_tag``) is taken only in those states, ``previous_tag`` takes the
value before the increment, and the sequencer takes ``next_sector_tag`` while ``next_sector_ready`` is high, one
cycle before the sector start.

Two proofs were tried on ``ldpc_gather`` alone, with Yosys (``miter -equiv``) and ``abc pdr`` under SymbiYosys,
in a scratch folder that is not committed. At the module's own outputs the mutant is not equivalent: PDR gave a
counterexample in 30 s, two sector starts in a row after reset, after which ``next_sector_tag`` reads 2 in the
RTL and 0 in the mutant. The same trace replayed in the simulator on the committed RTL and the mutated copy gave
the same difference. The sequencer never gives two sector starts without a complete sector between them. With
that environment assumed (a start only after ``next_sector_ready``, a fill grant only on request,
``next_sector_tag`` compared only while ``next_sector_ready`` is high), PDR had no verdict after 16 minutes and
was stopped, so equivalence at the decoder's ports is not proved. The same set-up failed, as it must, on a
mutant of ``previous_tag`` (PDR, step 10) and on one of the DROP_GATHER count (step 8).

The bench sees only the decoder's ports, so no run of it can read the provisional tag. The survivor stays, as
redundant logic within the decoder, and the mutant check's bars pass with it.

Unset first-touch flag
----------------------

With the assignment of ``r0_set_touched`` taken out of ``ldpc_sequencer.sv`` (line 413), the register has no
driver and stays 0 in the simulator, so no write-back sets a column's touched flag. Every extrinsic beat is then
0 in every lane, and a refresh of a touched column writes only its prior. All twelve runs of the bench of commit
f0f6213 passed with the fault, applied by hand to a copy of the RTL. The bench accepted a zero extrinsic as a
read before the column's first write-back unless it knew that the read came late, and it knew a read's time only
after a wait of over 32 cycles with ``det_ext_ready`` high, and judged it only against the sector's dec beats,
which come after the window has closed. In the refresh run the fault read 49, 197 and 195 columns of the first
three sectors as untouched (one each with the committed RTL), and the changed refresh of column 37 decoded as the
option "refresh dropped", which the run accepts.

The bench now bounds both times from the ports. A column is read only after the last beat of the column two
places before it in the walk has left, since the walk holds one read column until the beat buffer is empty
(*Kayagum-LDPC design plan*, section Window port). R0 takes at most one entry a cycle and the stages after it
never stall, so the first dec beat, which follows column 0's last write of the sector, comes at least as many
cycles after a column's first write-back as entries lie between the two. A zero extrinsic read after that bound
(with a margin of 4 cycles for the age of the sampled flag) fails, unless a touched state of the column is zero
as well. The bound is not taken for a sector without a dec beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Twelve runs with the new bound
   * - As committed
     - all pass; every zero read is of column 0 or 1, the first two of a walk, which the bound does not judge
   * - ``r0_set_touched`` unassigned
     - all fail on zero extrinsics, from 22 errors (extrinsic) to 3,755 (ordering)

On commit 70e5c79, ``signoff run --only lock,design,bench,coverage,mutants`` passes in 39 min with four jobs:
bench 16 of 16 items (the twelve runs 45 s in all), coverage 99.81% of lines and 99.37% of branches, mutants 27
of 30 and 18 of 20 with the survivors 4, 9, 29, 92 and 102 of the whole runs of r24. Its gate-level check passes
on the final netlists of A0 and B0 of r24 (``runs/signoff_r24.rst``). The whole runs of r24 were made with the
bench before this change.

The refresh run keeps a weakness. It accepts the option "refresh dropped" without tying it to DROP_REFRESH,
which counts every refresh column not applied at the close, so a fault that wrote only the prior of a touched
column but left its extrinsic right would decode as a dropped refresh and pass that run.
