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
     - Not reached. A touched flag shows at the ports only through the extrinsic form, and the walk fetches
       columns in order from column 0. Column 170 is first read by R0 entry 192, and the walk needs a free
       prior cycle for each column, which the first touches of entries 0 to 91 leave none of. In the probe
       only column 0 was ever read untouched (62 times over the twelve runs). This is an argument from the
       generated schedule, not a proof, and it stays a gap of the testbench.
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
