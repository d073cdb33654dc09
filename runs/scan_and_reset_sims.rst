Scan shift and four-state reset of the final netlists
=====================================================

Two simulations of the final gate netlists of A0 run r20 and its B0 ECO: a shift through every scan chain,
and a four-state run from X through each reset. Both take the netlist that the finish step (A0) or the ECO
(B0) writes, the kit's cell models without timing (``-nospecify``) and the project's SRAM models, and each
runs in seconds.

Set-up
------

The kit ships Verilog models of its RVT cells only (``platforms/asap7/verilog/stdcell``), while the netlists
use RVT, LVT and SLVT cells. ``scripts/kit_cell_models.py`` therefore writes copies of the RVT models under the
LVT and SLVT names into the run folder, changing nothing but the cell names, and adds the kit's empty models of
the tap and filler cells. The three macros take the models in ``sim/``, which sign-off also uses. The project's
own models of AO21x1, DFFASRHQNx1 and ICGx1 in ``sim/`` exist for the RTL testbench, which instantiates these
kit cells and runs in Verilator, which cannot read the kit's UDP tables. The netlist runs take the kit's models
of these cells instead, and their behaviour agrees with the project's models.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Run
   * - ``make scan_shift``, ``make scan_shift_b0``
     - ``tb/scan_shift_tb.sv`` on ``build/ldpc_decoder/final/ldpc_decoder.v`` or
       ``build/ldpc_decoder_b0/final/ldpc_decoder.v``, with the chains of
       ``build/ldpc_decoder/place/reports/scan_chains.tsv``. B0 keeps A0's chains.
   * - ``make reset_x``, ``make reset_x_b0``
     - ``tb/reset_x_tb.sv`` on the same netlists.

A run passes only when the simulator exits with 0 and the log holds the testbench's pass line. A missing
netlist, a report that ``scripts/scan_chain_params.py`` cannot read in full, and a run over 900 s fail.

Scan shift
----------

``test_mode`` and ``scan_en`` are held at 1. Each chain shifts 512 random bits beyond its length on its own
clock, ``clk`` at 10 ns and ``apb_clk`` at 13 ns, so that a flop in the wrong domain breaks its chain. All
flops start at X, so ``scan_out[i]`` must stay unknown for exactly as many edges as the report gives, and from
then on each bit must arrive after that number of edges, inverted once by each SDFH stage (an odd chain
inverts). The check does not see the order of the flops within a chain, so two swapped flops pass.

The stitch report of the placement step did not exist for r20, so the report used here was traced from the A0
netlist by ``scripts/trace_scan_chains.py``, which follows each ``scan_in[i]`` through buffers and inverters
to the scan inputs and on to ``scan_out[i]``. It found 35,998 of 35,998 scan flops on the 32 chains, every
chain in one clock domain, and an even number of inverters between stages on every chain (4 to 74). The B0
netlist traces to the same report.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Chains
     - Clock
     - Flops
     - Result on A0 and B0
   * - 0 to 30
     - ``clk``
     - 1,157 (26), 1,158 (5)
     - first known after exactly the length, 513 bits compared each, no mismatch
   * - 31
     - ``apb_clk``
     - 126
     - as above

Four-state reset
----------------

The run starts from X with both resets low, ``test_mode`` and ``scan_en`` at 0 and both clocks running
(``clk`` 0.714 ns, ``apb_clk`` 5 ns). It releases ``apb_rst_n`` and then ``rst_n``, runs detector beats and
register transfers (CONFIG write and reads, STATUS, ID and an unused address), asserts ``rst_n`` alone in
traffic, ``apb_rst_n`` alone in an access phase, and both together. Each reset falls a quarter period after a
rising edge and rises between edges. The checked outputs and the points of the check are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Known at
   * - ``det_llr_ready``, ``det_ext_valid``, ``dec_valid``
     - 1 ps after ``rst_n`` falls (also forced to 0), after 8 cycles in reset, and at every falling ``clk``
       edge from 40 ns on
   * - ``apb_pready``, ``apb_pslverr``
     - the same with ``apb_rst_n`` and ``apb_clk``, ``apb_pready`` forced to 0 at once and 1 after the release
   * - ``scan_out[30:0]``, ``scan_out[31]``
     - after 8 cycles in the domain's reset and at each of the 10 cycles after its release

The run also requires ``det_llr_ready`` to rise within 64 cycles of each ``rst_n`` release, so that a domain
held in reset cannot pass. It counted 507 detector beats and 48 register transfers, 9 of them with
``apb_pslverr``.

A0 and B0 give the same result. Of the 1,525 checks, none finds the handshake or APB outputs unknown, but 12
``scan_out`` bits are unknown at each of their 33 checkpoints, so both runs fail.

.. code-block:: text

   40000 ps: scan_out[0] unknown in rst_n from X
   ...
   traffic: 507 detector beats, 48 register transfers (9 with apb_pslverr)
   scan_out[0]: 33 findings
   ...
   RESET X FAIL: 396 findings in 1525 checks

The chains 0, 3, 5, 10, 17 to 22, 24 and 30 end on data registers without a reset value, which are loaded from
unknown pipeline or SRAM data in this run and stay X. Their last flops, as the trace names them:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Chain
     - Last flop
   * - 0, 3
     - ``u_window.g_difference[0].stored[175]``, ``u_window.g_difference[2].stored[121]``
   * - 5
     - ``u_window.g_extrinsic[1].stored[142]``
   * - 10, 20, 22
     - ``u_crossbar.w4_data[196]``, ``u_crossbar.w4_data[918]``, ``u_crossbar.w5_data[1004]``
   * - 17, 18, 19
     - ``old_set`` of lanes 105, 59 and 35
   * - 21
     - ``u_lanes.g_lane[105].u_lane.w3_l[4]``
   * - 24
     - ``u_lanes.g_next_lane[124].g_next_bit[11].stored``
   * - 30
     - ``u_output.beat[76]``

This is an open miss of both netlists, and the check stays as it is. Ending every chain on a register with a
reset value, or holding ``scan_out`` low outside test mode, would clear it. ``dec_last`` and the data outputs
are not checked: ``dec_last`` and all of ``dec_data`` and ``det_ext_*`` are unknown at every point while
``dec_valid`` and ``det_ext_valid`` are 0, and ``apb_prdata`` is known.

Planted faults
--------------

Each check was run on copies with one fault, written by ``scripts/plant_netlist_faults.py`` into
``build/faults/NAME`` and run with ``make scan_shift DESIGN_DIR=build/faults/NAME`` (or ``reset_x``). Each
failed, where the unchanged netlist passes (scan shift) or fails only on the 12 ``scan_out`` bits (reset).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Change
     - Result
   * - ``broken_link``
     - SI of flop 600 of chain 7 tied to 0
     - chain 7 known after 558 edges, 848 mismatches
   * - ``skipped_flop``
     - flop 601 of chain 12 takes the output of flop 599
     - chain 12 known after 1,157 edges, 263 mismatches
   * - ``crossed_chains``
     - chains 3 and 4 swap their tails after flop 600
     - 254 mismatches on each
   * - ``wrong_clock``
     - flop 61 of chain 31 clocked from a ``clk`` leaf
     - chain 31 known after 125 edges, 243 mismatches
   * - ``short_report``
     - report gives chain 12 one flop fewer
     - chain 12 unknown at edge 1,157, 262 mismatches
   * - ``wrong_clock_report``, ``missing_row``, ``unparsed_line``
     - report puts chain 31 on ``clk``, drops row 19, or has spaces for tabs in row 4
     - the report reader fails before the simulation
   * - missing netlist
     - ``final/ldpc_decoder.v`` absent
     - both targets fail before the simulation
   * - time-out
     - ``SIM_TIMEOUT_S=1``
     - both targets fail, exit 124
   * - ``floating_output``
     - the buffer that drives ``dec_valid`` drives another net
     - ``dec_valid`` unknown at 1 ps and at 1,249 checks, not forced low by ``rst_n``
   * - ``removed_reset_flop``
     - ``u_reset_sync.g_port.g_copy[0].u_port`` deleted
     - ``det_llr_ready`` unknown at 1 ps and at 1,438 checks, never rises, no beat taken

Wall times
----------

Measured around each make target at 4 threads, including the model copies, in three runs each on this
machine while other jobs ran (load 4 to 12):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Target
     - Wall time
     - Peak memory
     - Result
   * - ``scan_shift``
     - 3.4 to 7.6 s
     - 0.7 GB
     - pass
   * - ``scan_shift_b0``
     - 4.9 to 6.3 s
     - 1.3 GB
     - pass
   * - ``reset_x``
     - 3.1 to 4.5 s
     - 0.8 GB
     - fail (12 ``scan_out`` bits)
   * - ``reset_x_b0``
     - 3.7 to 6.7 s
     - 1.4 GB
     - fail (12 ``scan_out`` bits)

Tracing the chains took 5 s on A0 and 13 s on B0, whose netlist also lists 1.9 million filler cells. Not run:
the stitch report of the placement step, which the next layout run writes, and any timing of the shift path,
which these runs do not see.
