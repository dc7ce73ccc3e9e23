Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading
of the plan and the requirements added two more cases (S1 and S2). The
table keeps each failing case, its severity, the fix now in the
specification and the bench run or layout run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two event beats for one pixel in a row. The second reads the word
       before the first is written back and erases up to eight costs.
     - high
     - A beat whose slot and pixel match the previous beat's merges into
       the previous merged word.
     - ``directed`` (back to back, and with one beat between)
   * - R2
     - Issue skips rounds inside a row, so pixel x+1 reads the top-left
       entry x after pixel x has written it.
     - high
     - Issue pauses only between row rounds, regions start only at round
       boundaries, and the top-left and top-right paths do not read across
       the region's edge.
     - ``traffic`` (random back-pressure), ``directed`` (long stall in
       mid-row)
   * - R3
     - With under 128 pixels of output credit, issue stops mid-row, no row
       finishes, and no credit returns.
     - high
     - The winner-take-all unit's double row buffer is the output queue,
       and a round issues only when the round before the previous one has
       drained.
     - ``directed`` (``res_ready`` low for several row rounds)
   * - R4
     - A unit idle in reset keeps its clock gate shut, and a flop behind it
       never sees its synchronous reset.
     - high
     - Every clock gate's enable is ORed with its domain's reset.
     - Four-state reset test, ``both_resets``
   * - R5
     - A port accepts a transfer on the first edge of reset while the logic
       behind it clears.
     - high
     - The handshake outputs fall one cycle before the logic enters reset
       (see S2).
     - ``core_reset``, ``reg_reset``, ``reset_sweep``
   * - R6
     - A diagonal cut at the region's edge is searched over its inside
       part, and the pixel is reported consistent from one point.
     - medium
     - A pixel is unchecked whenever xr < 0 or xr + D - 1 > 31.
     - ``directed`` (x = d, x = 31 with small d, xr = 32 - D)
   * - R7
     - Loop candidates L + P1 and M + P2 wrap at 6 bits.
     - medium
     - Candidates are 7 bits wide before the minimum.
     - ``directed`` (P1 = P2 = 31, costs of 15)
   * - R8
     - Five slots cover fill and aggregation with no slack, and a run
       average includes the pipeline fill.
     - medium
     - Slots are freed by their last clear write, the specification bounds
       a region at 112 event beats, and ``cycles_per_region`` is the
       steady-state spacing after the first four regions.
     - ``workload`` (``FIGURE cycles_per_region``)
   * - S1
     - A region closed and queued is opened again before it starts. The
       second pass takes another slot and runs beside the first, and the
       two passes give identical headers.
     - high
     - An open of a region that is queued or aggregating stalls the input
       until that slot is freed. The second pass then starts after the
       first has issued its last round, so its beats follow.
     - ``directed`` (reopen while queued and while aggregating)
   * - S2
     - A reset asserted 10 ps before a clock edge drops ``cin_ready``,
       ``res_valid`` or ``reg_ack`` through a gate inside the neighbour's
       setup window, although the neighbour keeps running.
     - high
     - Reset assertion is synchronized as well as release. The handshake
       output flops clear first and the logic one cycle later, so no
       output changes away from its clock edge and no timing exception is
       needed.
     - ``core_reset``, ``reg_reset``, ``reset_sweep``, the timing
       sign-off of every output port, and sign-off's crossing check of
       both resets
