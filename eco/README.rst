B0 ECO
======

B0 is the second revision of ``ldpc_decoder``. It is made by an ECO on the routed database of A0 and ships beside
it. B0 adopts the raised hold margin and the tighter transition limit of the library group's correlation of A0: a
hold uncertainty of 10 ps in place of 5 ps, and a max transition of 90 ps in place of 120 ps. The ECO repairs the
hold ends and the nets that fail these figures on A0's layout. Function, macros, pins and the clock tree topology
are those of A0.

No RTL change is part of B0, so this folder holds no patch. B0 keeps A0's RTL, its synthesized netlist as the
reference of the equivalence checks, and A0's scripts, so that ``make`` rebuilds A0's database before the ECO runs
on it.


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
A0's own hold and slew repair keeps a margin toward these figures (about 5 ps over the hold uncertainty and a
slew target of about 100 ps), so that the ECO touches few cells.


Procedure
---------

The stage ``eco_b0`` runs ``flow/eco_b0.tcl`` after ``finish``. It reads A0's final database
(``build/ldpc_decoder/final/ldpc_decoder.odb``) and A0's extracted parasitics of the slow and fast corners, with
the B0 constraints at both corners. It then works in rounds, at most three:

1. Incremental global routing is opened, and slew, capacitance and fanout are repaired to 5% inside the limits.
2. Hold is repaired to 2 ps over the B0 uncertainty, only at the ends that miss it.
3. Setup is repaired only if the repairs above made the worst slack worse than A0's, and then only up to A0's
   worst slack, so that ends which A0 already missed draw no new cells.
4. Every cell that the round did not add or resize is locked during legalization, so only new and resized
   cells move.
5. The wires of every net whose pins changed are removed, the global routes are updated and the design is routed
   in detail, then extracted at both corners.

A round follows only while hold fails at a corner or a data net is over the transition limit on the extracted
wires. New buffers in the congested top of the lane band can take long detours in detailed routing, which the
next round repairs on their real parasitics. A later round also reroutes the nets that the router's report of
the last round names. Fill goes back in after the last round, the supplies are connected again, and the final
views are written as A0's finish stage writes them (the GDS is merged by the same script, with the SRAMs as
empty abstracts).

Settings that only the place-and-route tool takes stand in ``tools/hooks/eco_b0.tcl``: logic keeps its form (no
pin swaps, rebuilt cones or copied registers), hold repair pads only the ends that fail, and repairs move no cell
that they do not change.

Slew on a clock net is not repaired, because the clock tree is frozen. A clock pin that is over 90 ps in A0 stays
so in B0 and can only be mended in A0's clock tree.


Bars
----

The script counts the changes after each legalization, before the round is routed, and again at the end. It
stops with an error when they exceed the change bar or add a register or clock gate.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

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

A resized cell that also moved counts twice, as in the sign-off goal. The sign-off configuration is
``signoff/ldpc_decoder_b0.toml``. It includes the locked limits, states the B0 transition limit and hold
uncertainty, runs both modes with ``REVISION`` set to B0, and compares the B0 layout with A0's final DEF under its
``[frozen]`` table.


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
     - cells added, resized, moved and removed, their share, rounds, and the timing of each corner before and after
   * - ``cells_added.txt``, ``cells_resized.txt``, ``cells_moved.txt``
     - the names of the changed cells
   * - ``timing.txt``, ``setup_*.rpt``, ``hold_*.rpt``, ``limits.rpt``, ``clock_arrivals.tsv``, ``drc.rpt``
     - as in A0's route and finish stages

The reports are written to the stage's report folder.
