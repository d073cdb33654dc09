Synthesis cell count and the lane count
=======================================

The first synthesis of the full-size RTL (128 lanes, all 46 macros) gave 149,430 cells and 39,719
registers (``make synth``, SS libraries, 714 ps, every register kept with its name). The standard cells
took 22,644 um2 and the macros 68,630 um2. That is well above the estimate of about 80,000 placed cells and
above the roughly 110,000 synthesized cells that one sign-off run fits on this machine.

The register count set most of it. Each lane holds five 17-bit state sets and its pipeline registers
(about 120 flops), the rotates and the source mux have five 1,024-bit stages, and every flop of the kit has
only an inverted output, which costs an inverter on most of them. The lane count rule of the requirements
would point at 64 lanes, but 64 lanes double the iteration time, and eight iterations would then take
18,432 cycles against the specification's 9,216-cycle sector goal. The lane count therefore stays at 128,
and the RTL was trimmed instead.

.. list-table::
   :header-rows: 1

   * - RTL
     - Change
     - Cells
     - Registers
   * - 05:05
     - first full-size RTL
     - 149,430
     - 39,719
   * - 06:25
     - one W5 write-data register with a per-bank select in place of five per-bank copies, one bypass copy
     - 134,378
     - 36,927
   * - 07:46
     - quarter-serial window port, three-way rotate levels, write-data registers of the prior and minima
       stores taken from their stable sources
     - 129,390
     - 34,997
   * - c6427c5
     - control paths re-pipelined (RTL freeze)
     - 126,979
     - 34,818

At the freeze the classes are: 34,818 flops (10,160 um2), 130 clock gates, 65,650 logic cells
(8,779 um2) and 26,329 buffers and inverters (1,308 um2). The count is 1.59 times the estimate, and it stays
listed in ``signoff/pending`` as a miss against the estimate. The specification's planned size in the
sign-off limits is 160,000 cells, and the size check passes against it.
