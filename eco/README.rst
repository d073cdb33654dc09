B0 ECO
======

B0 is the second revision of ``ldpc_decoder``. It is made by an ECO on the routed database of A0 and ships beside
it. B0 adopts the raised hold margin and the tighter transition limit of the correlation of A0: a hold uncertainty
of 10 ps in place of 5 ps, and a max transition of 90 ps in place of 120 ps. The ECO repairs the hold ends and the
nets that fail these figures on A0's layout. Function, macros, pins and the clock tree are those of A0.

No RTL or test change is part of B0, so this folder holds no patch. B0 keeps A0's RTL, testbench and vectors
(the same ``design.json``), A0's synthesized netlist as the reference of the equivalence checks, and A0's
scripts, so that ``make`` rebuilds A0's database before the ECO runs on it. The results of each ECO run are
recorded in ``runs/b0_eco.rst``.


Building
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Work
   * - ``make finish``
     - Builds A0 from synthesis through fill, GDS and extraction into ``build/ldpc_decoder/final``.
   * - ``make eco_b0``
     - Runs the ECO on A0's final database and parasitics into ``build/ldpc_decoder_b0/final``. It depends on
       A0's finish step, so it rebuilds A0 first when A0's inputs have changed. It is redone when A0's final
       database or parasitics, the ECO scripts, the shared flow scripts, its hook or either constraint file
       changes. It clears only its own ``eco_b0`` and ``final`` folders, so B0's sign-off record beside them
       survives.
   * - ``make signoff_b0``
     - Runs the whole sign-off of ``signoff/ldpc_decoder_b0.toml`` into ``build/ldpc_decoder_b0/signoff``. It
       builds nothing, so it must follow ``make eco_b0``. It is skipped while its inputs equal those of its last
       run that ended in ``SIGNOFF PASS``, and it adds its wall time and peak memory to
       ``build/ldpc_decoder_b0/signoff_runs.tsv``.

A0 and then B0 are therefore rebuilt and signed off by::

    make finish
    make eco_b0
    make signoff_b0

``make signoff`` builds both revisions and runs both whole sign-off runs one after the other, with the project's
own checks of each (clock insertion, SLVT share and hold-buffer area, scan shift and four-state reset, the last
two as ``make scan_shift_b0`` and ``make reset_x_b0`` for B0). A whole run of either revision needs the machine to
itself.


Constraints
-----------

Both mode constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) select the revision from the Tcl
variable ``::REVISION`` or, failing that, the environment variable ``REVISION``. Without either they give A0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A0
     - B0
   * - Hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - Max transition, whole design
     - 120 ps
     - 90 ps

Every other figure, the setup uncertainty of 21 ps and the port budgets included, is the same in both revisions.
A0's own hold and slew repair keeps a margin toward these figures (5 ps over the hold uncertainty and a slew
margin of 17%, about 100 ps), so that the ECO touches few cells.


Procedure
---------

The stage ``eco_b0`` runs ``flow/eco_b0.tcl`` with the procedures of ``flow/eco_procs.tcl``. It reads A0's final
database (``build/ldpc_decoder/final/ldpc_decoder.odb``) and A0's extracted parasitics of the slow and fast
corners, with the B0 functional constraints at both corners and ``scan_en`` left free, as in A0's finish step.
During the rounds the SRAM clock pins take 10 ps more hold uncertainty, so that the ends at the SRAMs are held
10 ps above the B0 limit, because sign-off read hold into a sign macro 8.5 ps below the ECO's reading on B0 of
run r18. The ECO works in rounds, at most five:

1. Incremental global routing is opened, and a BUFx4 is put beside the pin of every port that reaches logic
   with no buffer.
2. Slew, capacitance and fanout are repaired, slew to 12% inside its limit, once with ``test_mode`` held at 0 and
   once with it free. Sign-off's extraction reads up to 13% more slew than the ECO's on a few long nets, and a
   margin of 5% left one pin of B0 of run r24 at 91.7 ps in sign-off against 84.9 ps in the ECO.
3. Hold is repaired to 2 ps over the uncertainty, only at the ends that miss it.
4. Setup is repaired only if the worst slack is negative, and then to zero slack.
5. Every cell that the round did not add or resize is locked during legalization, so only new and resized
   cells move. The changes against A0 are then counted against the bars below.
6. The wires of every net whose pins changed are removed, and from the second round also those of the nets that
   the router's report of the round before names. The global routes are updated, the design is routed in detail
   and extracted at both corners.

Another round follows while, on the extracted wires, setup or hold fails at a corner, a data pin is over the
transition limit, any pin is over it with ``test_mode`` free, or a port is bare. The count with ``test_mode`` free
includes clock pins, so a clock pin of A0's tree over 90 ps makes the ECO run all five rounds. On B0 of A0 run r22
that pin was the only miss left after the first round, and rounds 3 to 5 changed nothing. New buffers in the congested top of the lane band can take long detours in detailed
routing, which the next round repairs on their real parasitics.

Each round takes out the fill and decap cells before its repairs and fills the rows again, decap cells first,
ahead of its detailed routing, as A0's routing step does, so that the router sees their M1 shapes. After the last
round the database, DEF and netlist are written, the netlist without the fill and decap cells. The GDS is merged by the same
script as A0's, with the SRAMs as empty abstracts. The extra hold uncertainty of the SRAM clock pins is taken off,
and the final layout is extracted and timed at both corners.

Settings that only the place-and-route tool takes stand in ``tools/hooks/eco_b0.tcl``: logic keeps its form (no
pin swaps, rebuilt cones or copied registers and clock gates), hold repair pads only the ends that fail, repairs
move no cell that they do not change, and extraction keeps the parasitics of a net where the router has left a
short, which stays counted among the router's violations.

Slew on a clock net is not repaired, because the clock tree is frozen. A clock pin that is over 90 ps in A0 stays
so in B0 and can only be mended in A0's clock tree.


Frozen design and bars
----------------------

The sign-off configuration ``signoff/ldpc_decoder_b0.toml`` includes the locked limits, states the B0 transition
limit and hold uncertainty, and runs both modes with ``REVISION`` set to B0. Its ``[frozen]`` table compares the B0
layout with A0's final DEF (``build/ldpc_decoder/final/ldpc_decoder.def``) and keeps ports, logic, clock tree,
pins, pin order and outline as in A0. Its goal ``eco_changed_pct`` holds the share of changed cells.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Bar
     - Limit
     - Checked by
   * - Cells added, resized or moved against A0, over the placed cells (fill and taps left out)
     - at most 3%
     - ``flow/eco_b0.tcl``, sign-off goal ``eco_changed_pct``
   * - Registers and clock gates added
     - none
     - ``flow/eco_b0.tcl``, sign-off ``frozen``
   * - Ports, logic, clock tree, pins, pin order and outline
     - as in A0
     - sign-off ``frozen``
   * - Setup, hold at 10 ps uncertainty, transition at 90 ps
     - the specification's
     - sign-off ``slack`` and ``electrical``
   * - SLVT share of the cells
     - at most 25%
     - ``scripts/check_cells.py``
   * - Hold buffer area over cell area
     - under 7%
     - ``scripts/check_cells.py``
   * - Clock insertion and skew
     - 380 ps, 60 ps
     - ``scripts/check_clock.py``

The script counts the changes after each legalization, before the round is routed, and again at the end. It
stops with an error when they exceed 3% or add a register or clock gate. A resized cell that also moved counts
twice, as in the sign-off goal.


Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Content
   * - ``build/ldpc_decoder_b0/final/ldpc_decoder.{odb,def,v,gds}``
     - B0 database, DEF, netlist and GDS
   * - ``build/ldpc_decoder_b0/final/ldpc_decoder_{slow,fast}.spef``
     - extracted parasitics of each corner
   * - ``eco.txt``
     - cells added, resized, moved and removed, their share, registers and clock gates, rounds, nets rewired,
       router violations, and the timing of each corner before and after
   * - ``cells_added.txt``, ``cells_resized.txt``, ``cells_moved.txt``
     - the names of the changed cells
   * - ``timing.txt``, ``setup_*.rpt``, ``hold_*.rpt``, ``limits.rpt``, ``limits_test_mode_free.rpt``,
       ``clock_arrivals.tsv``, ``drc.rpt``, ``congestion.rpt``
     - as in A0's route and finish stages, and the slew report with ``test_mode`` free

The reports are written to ``build/ldpc_decoder_b0/eco_b0/reports`` and the log to
``build/ldpc_decoder_b0/eco_b0/eco_b0.log``.
