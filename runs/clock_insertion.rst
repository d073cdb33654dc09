Clock insertion: segments and three attempts
============================================

The limit is 380 ps from ``clk`` to every sink at SS and at FF, with at most 60 ps of skew over all ``clk`` sinks,
SRAM clock pins included. The routed tree of A0 run r20 missed it by about 100 ps at SS. All figures here come
from ``make clock_segments``, which times the tree without the OCV derates (the limit is a nominal figure) and
splits each sink's arrival into four segments: the port and trunk up to the tap's output, the tree from the tap
to the clock gate's input, the gate, and the tree behind the gate. Ungated registers have the whole way from the
tap as one segment. Figures on the tree's estimates come from the placed wires of the clock-tree step, and
routed ones from the finish step's extraction.

Where the time goes
-------------------

Run r20, routed and extracted, slow corner, nominal:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - Median (ps)
     - Worst (ps)
     - Levels
   * - Port and trunk to the tap
     - 206.0
     - 206.0
     - 5 buffers
   * - Tap to clock gate
     - 129.0
     - 235.1
     - 2 to 7
   * - Clock gate
     - 15.4
     - 17.7
     - 1
   * - Behind the gate
     - 118.4
     - 190.9
     - 1 to 6
   * - Ungated registers, behind the tap
     -
     - 278.7
     - 8 or 9
   * - Latest sink
     -
     - 486.5
     -

Earliest sink 445.0 ps, skew 41.5 ps; at FF 280.7 to 318.9 ps. The latest sink is
``u_window.g_difference[3].stored[84]``: 206.0 ps to the tap, 162.7 ps through four levels to its gate, 16.2 ps in
the gate and 101.6 ps through three levels behind it. The trunk alone takes 206 ps, so even the earliest sink is
65 ps over the limit, and the cause is the common path from the south-west pin as much as the spread. The stages
of the trunk took 45.6, 40.6, 53.8, 34.7 and 31.3 ps. The stage across the prior ring (120 um) was the slowest and
reached the next buffer at the highest slew. Six clock pins were over 85 ps, the most that lets B0 (which may not
change A0's tree) meet its 90 ps limit; the worst was ``clkbuf_leaf_223_clk_tap_net/A`` at 96.4 ps.

The earlier figure of 478.0 ps for this tree was the mean of early and late arrivals with the derates. Late over
early is 1.155 at SS here, more than the derates' 1.105, so the mean understates the nominal figure.

Budgets
-------

The first budgets (trunk 120 ps, tap to gate 110 ps, gate 15 ps, behind the gate 110 ps, 25 ps kept for routing,
235 ps from the tap for ungated registers) went to review with a proposed structure before it was built (design
review, section Clock structure review). The review put the trunk's floor at 145 to 165 ps for an SLVT BUFx16f
chain over the 395 um from the pin to a central tap, and the whole at 365 to 395 ps at best. The segment check
keeps the first budgets, so it reports each segment's miss.

Attempts
--------

Each was judged after the clock-tree step on estimated wires. None met its budgets, so none was routed on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Attempt
     - Trunk (ps)
     - Latest (ps)
     - Earliest (ps)
     - Skew (ps)
     - Pins > 85 ps
   * - Copies of the wide clock gates, one per 100 um of their spread (80 copies), on the placement of r19
     -
     - 431.6 (443.6 without)
     -
     - 33.9 (44.7)
     -
   * - (a) SLVT trunk on a 0.288 um rule, leaves at 65 ps
     - 198.2
     - 468.7
     - 434.9
     - 33.8
     - 4 (117.2)
   * - (c) as (a), a buffer in the ring's middle channel, the tap at the core's middle, an H-tree of four region
       taps along the band, gate copies in each region with 32 or more of a gate's registers (60 copies)
     - 200.6
     - 475.9
     - 401.2
     - 74.7
     - 8 (91.5)
   * - (a) with the ring-channel buffer (landed)
     - 203.1
     - 462.2
     - 426.0
     - 36.2
     - 8 (103.5)

The copy experiment of the previous pass is recorded in the run record *A0 third pass*; it was estimated with the
derates' mean, not the nominal figure, so its numbers compare only with each other. Attempt (b) of the proposed
order (copies by region without the H-tree) was not run on its own: (c) contains it, and the copies did not
shorten the path to the gates there.

SLVT buffers and the wider rule took about 8 ps off the trunk on the estimates, where the review had expected
about 30. The tree builder under the four region taps of (c) put five levels between a region tap and the
gates, and did not balance the regions against each other, so skew rose to 74.7 ps. The last two rows were
measured on the netlist before the operand store's packed selects, which does not change the clock network.

What limits it
--------------

The farthest sinks, the north-east posterior SRAMs and the east end of the lane band, lie about 800 um from the
south-west pin. A chain of SLVT buffers that keeps every clock pin under 85 ps covers that at about 30 ps for each
100 um, and the tree needs four to six levels behind its last long stage to fan out to 36,000 sinks with that slew.
The best attempt stands 82 ps over the limit on the estimates. Moving the pin toward the middle of the south edge
would shorten the trunk by about 200 um, but the pin's place is part of the block's interface. The target stays
listed in ``signoff/pending`` with the best routed figure.
