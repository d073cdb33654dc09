First whole sign-off run of A0
==============================

``signoff run signoff/ldpc_decoder.toml -j 4`` on the A0 database of the first full pass
(``runs/a0_first_pass.rst``), with the configuration of commit eae257b. The design's final netlist held 228,531
standard cells, about twice the size that one run is known to fit on this machine, so the run was given four
cores. The lines below are what it had printed when this record was written.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 158 s
   PASS  design       14 of 14 items passed, 158 s
   FAIL  structure    4 of 6 items passed, 263 s
           fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": apb_prdata[16], ...
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[11], ...
   PASS  bench        16 of 16 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 355 s
   N/A   antenna      the kit has no antenna rules
   ERROR rtl          0 of 1 items passed, 535 s
           error run: read_slang: yosys exited with -9: no output; ...
   PASS  placement    4 of 4 items passed, 705 s
   FAIL  equiv        4 of 6 items passed, 805 s
           fail outputs: 32 of 467 outputs differ from the synthesised netlist: scan_out[0], ...
           fail registers: 34818 of 34822 registers' next states differ from the synthesised netlist: ...
           note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   PASS  gatesim      24 of 24 items passed, 3050 s
   PASS  mutants      2 of 2 items passed, 3248 s

Every bench run passed on the synthesized and on the final netlist, from three random starts and from all
ones. The mutants' survivors stayed within the bars; among them are a constant of the scoreboard's touched
flag, the operand store's write gate at a layer's last position, and the window port's step count.

Diagnosis by class:

- structure: the 11 outputs are bits of ``apb_prdata`` above bit 15 that only the ID register drives and that
  are 0 in its value, and the 22 inputs are the ``apb_pwdata`` bits that CONFIG has no field for. Both are
  true of the design and now stand under ``[[allow]]`` with that reason.
- equiv: the configuration did not declare the scan that layout adds, so every scan mux read as a change of
  the register's next state and every ``scan_out`` as a changed output. ``[[inserted]]`` now holds ``scan_en``
  at 0 and names the scan ports. The chains were checked separately by the floorplan check, which traces all 32.
- rtl: the read of the RTL was killed for memory while a mutant proof of 13.7 GB, the B0 ECO and another
  layout run shared the machine with this run. It is a fault of the run's conditions, not of the design; the
  check needs a run with the machine to itself.
- The clock-domain crossings had no entries; they are now listed (reset synchronizers, the request and
  acknowledge synchronizers of the register loop, and the words they qualify).

None of these fixes has been through a whole run yet.
