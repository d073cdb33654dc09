Duration of a whole sign-off run
================================

The third whole sign-off run of A0 (run r19, ``signoff run signoff/ldpc_decoder.toml -j 8 --record``,
``runs/signoff_a0_third.rst``) is the only whole run so far. Its folder holds ``report.json`` with each check's
``seconds``, and for every tool job its script, command line (``*.log.cmd``) and log. Every figure below was
read from that run's files, with ``scripts/signoff_timeline.py``, which prints one row a job. A job's start is
the creation time of its log, its end the log's last write, and the time it asked for memory or cores that of
its script or command file. Times are UTC. The marker ``.signoff`` was written at 18:14:12 and ``report.json``
at 22:16:58.

Where the time goes
-------------------

All checks start together, and most of them end after a chain of OpenROAD sessions. The run made 44 such
sessions on the design, and they ran strictly one after the other: from 18:14:17 to 22:16:51 no session started
before the previous one had ended, and they were busy for 231.4 of those 242.6 minutes. The rest of the run
went beside that chain. Gate simulation, mutants, coverage and the bench ended by 18:40, the RTL check at
18:53, and the 364 DRC windows (KLayout, one thread each, under ``-j 8``) between 20:39 and 21:11. None
of them decided the end. Each check's ``seconds`` is therefore mostly waiting: crossings took 7,476 s, of which
its two sessions were 5.1 minutes.

.. list-table:: OpenROAD sessions of the r19 run by check
   :header-rows: 1

   * - Sessions of
     - Count
     - Busy (min)
     - Longest (min)
     - Last session ended
   * - timing (sta per mode and corner, two audits)
     - 8
     - 145.4
     - 29.1
     - 21:32:16
   * - routing (shapes, then 20 strips in turn)
     - 21
     - 33.7
     - 2.0
     - 22:16:51
   * - power (clocks, power)
     - 2
     - 20.3
     - 11.0
     - 19:55:58
   * - ir (VDD, VSS)
     - 2
     - 11.4
     - 5.8
     - 21:48:59
   * - grid (VDD, VSS)
     - 2
     - 7.1
     - 4.1
     - 21:41:24
   * - crossings (SDC per mode)
     - 2
     - 5.1
     - 2.9
     - 20:18:34
   * - parasitics
     - 1
     - 4.8
     - 4.8
     - 18:22:02
   * - placement, layout export, macros
     - 6
     - 3.6
     - 1.5
     - 21:54:24

.. list-table:: Longest jobs of the r19 run
   :header-rows: 1

   * - Job
     - Started
     - Ended
     - Minutes
     - Waited before (min)
     - Threads
   * - ``timing/func/SS/audit``
     - 21:03:12
     - 21:32:16
     - 29.1
     - 32.6
     - 1
   * - ``timing/shift/SS/audit``
     - 20:31:49
     - 20:58:42
     - 26.9
     - 1.2
     - 1
   * - ``timing/shift/SS/sta``
     - 19:26:42
     - 19:44:55
     - 18.2
     - 64.4
     - 1
   * - ``timing/func/SS/sta``
     - 18:46:48
     - 19:02:04
     - 15.3
     - 24.5
     - 1
   * - ``timing/func/TT/sta``
     - 19:11:25
     - 19:26:40
     - 15.3
     - 49.2
     - 1
   * - ``timing/func/FF/sta``
     - 19:56:00
     - 20:10:28
     - 14.5
     - 93.7
     - 1
   * - ``timing/shift/FF/sta``
     - 18:32:37
     - 18:46:45
     - 14.1
     - 10.4
     - 1
   * - ``timing/shift/TT/sta``
     - 20:18:35
     - 20:30:37
     - 12.0
     - 116.3
     - 1
   * - ``mutants/runs/93`` (off the chain)
     - 18:21:17
     - 18:33:01
     - 11.7
     - 0
     - 1
   * - ``power/power``
     - 19:44:57
     - 19:55:58
     - 11.0
     - 33.5
     - 1
   * - ``power/clocks``
     - 19:02:05
     - 19:11:23
     - 9.3
     - 39.8
     - 1
   * - ``activity/build`` (off the chain)
     - 18:20:06
     - 18:27:09
     - 7.0
     - 0
     - 1

The logs give memory only for Verilator: 2,353 MB to build the workload's bench on the final netlist, 1,768 and
1,445 MB for the gate-level benches, and at most 131 MB for any simulation run. The run's own process held
27 GB after the RTL check and 33 GB during DRC, as ``runs/signoff_a0_third.rst`` records.

Causes
------

**One session at a time.** signoff admits an OpenROAD session on the design only while its estimate fits 80%
of the machine's memory (40.5 GB here). It counts 60 bytes for its own process and 22 for each session per byte
of the database it exported (``layout/final.odb``, 710.6 MB), or its own process's real size where that is
larger. For r19 its own share alone is 42.6 GB, so every session waited for the one before, from the first
minutes on. The record of the run saw this as one large job at a time after the first 50 minutes, which is when
the simulation checks ended and the chain was left alone. The setting ``-j`` plays no part here. After 18:40 one session
ran at a time, with one thread (four in the routing strips), so most of the eight cores were idle outside the
32 minutes of DRC.

**Fill.** Of the database's 2,126,944 instances, 1,875,164 are ``FILLER`` and ``FILLERxp5`` cells, because the
finish step fills after routing with the two narrowest plain fillers only. The same database written without
them is 296.3 MB (read from the DEF without its fill and written with ``write_db``, in 21 s and 0.54 GB), and
reads in 4.1 s instead of 11.5 s.

**Timing sessions.** Each mode and corner is a session of its own (two modes, three corners), and each spends
9.5 to 13 of its 12 to 18 minutes before it writes ``effective.sdc``, that is in reading the libraries, the
database and the 622 MB of parasitics and in applying the SDC, whose two ``at_mean_arrival`` calls need the
propagated clocks of the whole netlist. Each audit loads for 8.5 to 10 minutes and traces for 18 to 19. Their
cost follows the netlist: 230,016 placed cells and 243,370 routed nets, where the machine's notes give 20
minutes for a whole ASAP7 run at 90,000 cells. About 80,000 of those cells are repair buffers of long nets
(``signoff/pending``, ``cells_estimate``).

**Routing strips.** The routing check runs its 20 strips (tiles of 17 and 21 um) one after the other, each a
1.2 to 2.0 minute session with four threads that loads all 2.1 million instances.

**Not causes.** The workload ran 37,483 clk cycles (26.76 us) in 123 s, and its bench was built and compiled
by 18:32, half an hour before the first power session started (19:02). The power session annotates 834,707 pins whatever the
window, and ``[power]`` sets no window, so a shorter workload or window would save nothing on the chain while
changing what the power figure means. ``patience`` only multiplies time-outs, and no job timed out.

Cuts
----

No setting that the configuration can take shortens the chain without leaving something out. Timing the shift
mode at two corners (``mode[].corners``) would save its 12-minute TT session, but it narrows what slack,
clocks and electrical judge, so it is not proposed. The gains below are estimates from the r19 files, and none
has been tried in a whole run.

.. list-table::
   :header-rows: 1

   * - Cut
     - Expected gain per revision
     - Basis
   * - Skip a revision whose inputs equal those of its last passing whole run (``make signoff``, done)
     - the whole run of that revision, about 4 h
     - content stamps; tested below
   * - Fill with ``DECAPx10`` to ``DECAPx1`` of each threshold voltage ahead of detailed routing, so that the
       router sees their M1, and with the plain fillers after it only where those do not fit
     - about 4 min of database reads over 44 sessions, plus an unmeasured share of the 34 minutes of routing
       sessions
     - over the 150,113 gaps of r19 a widest-first fill needs 364,800 cells instead of 1,875,164, so the
       database would be about 377 MB (296.3 MB plus 221 bytes a fill cell)
   * - Fewer repair buffers on the long nets
     - about 28 min for 40,000 cells fewer, if timing and power sessions follow the cell count
     - 17% of 166 minutes of timing and power sessions
   * - ``-j 4`` in place of 8
     - none, and four cores free for other work
     - DRC would take about 56 minutes instead of 32 and still end near 21:35, before the chain

A smaller database alone does not open the memory gate. At 377 MB signoff's own share is 22.6 GB and a session's
8.3 GB, so two sessions fit only while the run's process stays under 24 GB, and in r19 it held 27 to 33 GB.
That size comes mostly from the netlist (it was 27 GB once the RTL check had read it), so fewer cells are the
cut that could let sessions run side by side. The machine's notes also saw 113,000 ASAP7 cells fit with
``-j 4`` where more did not, which was not measured here.

With r19's figures a clean ``make signoff`` takes about 4 h for A0 and at least as long for B0, whose database
is as large and which adds ``frozen``, so about 8 h with the flow. The six-hour bound is not met by any setting
found, and the cuts above together are estimated at well under an hour a revision.

Resumable sign-off
------------------

``make signoff`` now runs each revision by ``make signoff_a0`` and ``make signoff_b0``, with A0's whole run in
``build/ldpc_decoder/signoff`` and B0's in ``build/ldpc_decoder_b0/signoff``, so that neither empties the other
nor the default folder that ``--only`` runs use. ``scripts/signoff_inputs.py`` lists the inputs: the
configuration and every file it includes or names, design.json and every file it names (the Makefile among
them, as design.json's flow configuration), the SDCs and the files under ``[files]``. The stamp
``stamps/signoff`` in the revision's build folder holds their sha256 with the signoff version, the arguments
and the output of ``signoff lock``. Only a run with exit 0 and the verdict ``PASS`` in its ``report.json``
copies it to ``stamps/signoff.pass``. Every run adds its start, wall time, the peak resident size of its largest
process (GNU time, not the sum over processes), exit status and verdict to ``signoff_runs.tsv`` in the same
folder. B0's ECO now clears only its own two folders, so that B0's record survives it.

The logic was tried with ``SIGNOFF_ARGS="--only lock"`` against links to the r20 layout files, never with a whole
run. A pass stamp copied by hand from the current stamp stood for a passing whole run.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``--only lock``, run twice
     - ``SIGNOFF PARTIAL``, no pass stamp, so the second call runs too
   * - Pass stamp equal to the stamp
     - not run again
   * - New dates on ``constraints/func.sdc`` and ``rtl/ldpc_decoder.sv``
     - not run again
   * - ``SIGNOFF_ARGS="--only lock -v"``
     - runs
   * - One line added to ``tb/ldpc_decoder_tb.sv``
     - runs, and the pass stamp is removed
   * - B0's DEF in place of A0's under ``[files]``
     - runs
   * - ``make signoff_b0`` after A0's run
     - runs into B0's folder, A0's ``report.json`` stays
   * - B0's GDS missing
     - fails before any run: ``build/ldpc_decoder_b0/final/ldpc_decoder.gds does not exist``
   * - ``--only nosuchcheck``
     - ``SIGNOFF ERROR``, exit 2, no pass stamp, and the target fails

Not checked: no whole run was made, so neither the skip after a real ``SIGNOFF PASS`` nor the time and memory
figures of a whole run have been seen, and every gain above is an estimate. Logs that stay empty (the compile
steps, the yosys reads) give a start and no end.

Whole runs on r22
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Revision
     - Wall time
     - Peak (largest process)
     - Record
   * - A0, ``-j 8``
     - 4 h 0 min
     - 39.4 GB
     - ``runs/signoff_a0_fourth.rst``, ``SIGNOFF PASS``
   * - B0, ``-j 4``
     - killed after 39 min
     - 42.4 GB, the run's own process
     - ``runs/signoff_b0_first.rst``, no verdict

B0's own process grows past A0's because its frozen check reads A0's final layout beside B0's. On this machine of
47 GB a whole run of B0 therefore needs fewer instances in the layout, and the fill is the share that the flow
can cut (1.89 million of 2.12 million instances). On this machine the flow takes 13 minutes from the RTL to A0's
GDS and the B0 ECO 5 more, so the two whole runs are nearly all of a clean ``make signoff``.
