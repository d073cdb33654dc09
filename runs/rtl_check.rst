RTL check of the operand macro selects
======================================

The third whole sign-off run of A0 (r19) left the check ``rtl`` open on two items:

.. code-block:: text

   error registers: 17 of 36283 registers' next states are undecided, with differences elsewhere:
         u_sequencer.entry_column[31][0], ..., u_sequencer.entry_shift[31][0], ..., u_writeback.in_layer,
         u_writeback.w4_address[3]
   fail macros: 16 of 10050 macro inputs differ from the RTL:
         u_operand.g_parity[p].g_quarter[q].u_sram.u_macro/ce_in and /we_in, all 8 macros

The netlist drives each of these pins from the register of the same name (``u_operand.enable[p][q]``,
``u_operand.write_enable[p][q]``), through hold buffers and an inverter, and the equivalence check proves it
equal to the RTL. The four quarter copies of each select are identical in the RTL and are kept as four flops.

Cause
-----

The check reads the RTL with Yosys and slang. That reader turns ``logic enable [2][4]`` into a memory of two
4-bit words and stores quarter ``q`` in bit ``3 - q`` of word ``p``, so its register ``enable[p][q]`` is the
copy of quarter ``3 - q``. Synthesis names the flop of quarter ``q`` ``enable[p][q]``. The copies have the same
next state, so the proof passes with either pairing, and the macro inputs are proved as long as nothing else is
left open. Once some point is undecided, the check adds its random cycles. The runs below fit a pairing by name
there, in which each macro select of the netlist starts from the value of another quarter's copy of the RTL,
and the check then reports the 16 inputs as different. Its own files do not show the pairing. The same holds for ``address [2][4]``. Its mismatched names also showed as
48 RTL registers more than the netlist has (3,192 against 3,144 on the operand store alone).

The undecided registers are the point that brings in the random cycles. Each of them is proved when its own
module is checked alone (``u_sequencer``, ``u_writeback``). In the whole design they rest on the random cycles,
which can pass only once the macro selects agree.

Reduced designs
---------------

Each design is a scratch project outside the repository with its own design.json and sign-off configuration.
It was synthesized with the settings of the synthesis script (a copy that expects no reset bypass cells),
written as an unplaced DEF, and checked with ``signoff run <toml> --only rtl``. To reach the random
cycles, ``multi_top`` adds to the operand store a 24 x 24 bit product register, which the proof leaves
undecided.

.. list-table::
   :header-rows: 1

   * - Design
     - RTL and setting
     - Result
   * - ldpc_operand_store
     - as in r19
     - PASS, 2,120 of 2,120 macro inputs proved
   * - ldpc_writeback_control + ldpc_operand_store
     - as in r19
     - PASS
   * - ldpc_sequencer, ldpc_writeback_control
     - as in r19
     - PASS, ``entry_column[31]``, ``in_layer`` and ``w4_address[3]`` proved
   * - multi_top
     - as in r19
     - FAIL, the same 16 macro inputs differ, 44 product bits undecided "with differences elsewhere"
   * - multi_top
     - selects without their synchronous reset
     - FAIL, the same 16 inputs
   * - multi_top
     - synthesis joins equal registers
     - PASS, random cycles show 0 differences
   * - multi_top
     - synthesis names array bits as the reader does
     - PASS
   * - ldpc_sequencer
     - synthesis names array bits as the reader does
     - FAIL, 18 outputs and 32 registers differ, 16 netlist registers without partner (rows of
       ``entry_column`` joined)
   * - multi_top
     - quarter index packed (commit of this change)
     - PASS, random cycles show 0 differences
   * - ldpc_operand_store, ldpc_writeback_control + ldpc_operand_store
     - quarter index packed
     - PASS, 3,144 of 3,144 registers on the operand store
   * - ldpc_writeback_control, ldpc_sequencer, each with the product register
     - as in r19
     - PASS, random cycles show 0 differences

The before and after outputs of ``multi_top``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 79 s
           error registers: 44 of 3228 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 16 of 2120 macro inputs differ from the RTL: u_operand.g_parity[1].g_quarter[3]...

   PASS  rtl          7 of 7 items passed, 83 s
           pass registers: 3150 of 3192 registers' next states proved equal to the RTL
           pass macros: 2120 of 2120 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

Fix
---

Settings of the synthesis script were tried first. Joining equal registers would undo, over the whole design,
the setting that keeps them so that the check can pair registers by name. Naming array bits as the reader does
passes on the operand store but breaks the sequencer, whose look-ahead rows synthesis then joins where the
reader does not. The script stays as it was.

The RTL now declares the quarter index as a packed one (``logic [3:0] enable [2]``, ``logic [3:0] write_enable
[2]``, ``logic [3:0][5:0] address [2]``). Every use stays as written, and the reader and synthesis name each
copy alike. No module is listed under ``[[retimed]]``.

.. list-table::
   :header-rows: 1

   * - Full design
     - r20 RTL
     - Packed quarter index
   * - Cells (``cell_classes.txt``)
     - 133,314
     - 133,352
   * - Flops
     - 35,998
     - 35,998
   * - Logic, buffers and inverters
     - 97,125
     - 97,163
   * - Area (um2)
     - 89,736.5
     - 89,707.9
   * - Estimated clock miss (ps)
     - 28
     - 34
   * - Equivalence check of the synthesized netlist
     - EQUIVALENT
     - EQUIVALENT
   * - Bench, 12 runs
     - pass
     - pass

The register record differs from r20's in the 48 address bits alone, now named ``address[p][6q+b]``.

Not run
-------

No layout was made from the new netlist, and the check ``rtl`` was not run on the whole design. Whether its
17 undecided registers pass on the random cycles there is therefore not known. Gate simulation and the other
sign-off checks were not run.
