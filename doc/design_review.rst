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

Check-tolerance ECO
-------------------

The plan for the tolerance revision (``sgm_tolerance``), which makes the
tolerance T of the left-right check a register field, was read by a
reviewer who had no part in it and was given the requirements, the plan
and the released project. Its findings are T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - T placed in ``PENALTY`` [17:16] is cleared by every existing
       ``PENALTY`` write, because firmware and the base's cases write
       bits 17:16 as 0 (0x0000_1004 to restore the reset value, random
       values masked with 0x1F1F). T becomes 0, a checked pixel whose
       winners differ by 1 leaves inconsistent, and the reset read-back of
       ``PENALTY`` changes.
     - high
     - T has a register of its own, ``CHECK`` at 0x20, bits [1:0], reset
       value 1.
     - The base's cases run on the revision with only the ``ID`` value
       and the read of 0x20 changed, and ``tolerance`` (a ``PENALTY``
       write as release 1.1 makes it, which leaves T at 1)
   * - T2
     - A ``CHECK`` write with ``res_ready`` low across the access. Three
       finished beats (at the pins, in the skid register of ``sgm_out``
       and in the winner-take-all unit's output register) were checked
       with the old T and leave after ``reg_ack``, where the rule for a
       write during traffic demands the new T.
     - medium
     - The rule lets up to three beats that waited under back-pressure
       use either value.
     - ``tolerance`` (``CHECK`` write with ``res_ready`` held low across
       the access, judged by that rule)
   * - T3
     - Both new flip-flops stitched into one chain make it 1,821 or 1,822
       flops long against 1,819 or 1,820 in the others. The scan shift
       check and the floorplan check reject the imbalance, and the base's
       chain list no longer matches the layout.
     - medium
     - One new flip-flop goes into each of two different 1,819-flop
       chains, and the ECO writes a chain list for the revision, which its
       scan shift check and hand-off use.
     - The scan shift check through every chain of the revision on that
       list (``make own-checks-tolerance``)
   * - T4
     - A leaf chosen by distance can be on the gated clock of the array or
       the fill unit. The T flip-flops then miss the one-cycle write pulse
       while the array is idle, and T stays 1. On the ungated tree as
       well, the FF skew of 18.3 ps leaves only 0.7 ps to its 19 ps
       bound.
     - medium
     - The T flip-flops hang on a leaf of the ungated tree that already
       clocks the configuration registers and whose FF arrival lies
       inside the present spread. They are connected in a separate
       database before the timing-ECO steps, which hold the clock nets.
     - ``tolerance`` (a ``CHECK`` write in an idle stretch, read back and
       used by the next region), and ``make clock-tree`` on the revision

Compact derivative
------------------

The plan for the compact derivative (``sgm_compact``), the same netlist
in an outline about a fifth smaller at 65% utilization, was read by a
reviewer who had no part in it and was given the requirements, the plan,
the released project and the macro sizes. Its findings are K1 to K4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With the base's topology in the compact outline, the array region
       between the volume row and the row-buffer column holds every path
       unit and the winner-take-all unit at 69 to 74%, against a
       placement density of 0.62. The plan's average of 54% hid it.
     - high
     - The floorplan stage budgets five regions and stops on one planned
       over the placement density. The left-right path, which reads only
       the volume and has no row buffer, is planned in the strip under the
       volume row; the channels are planned at the placement density,
       which gives the array region 3.4 um. Array region 0.607, strip
       0.323 (the specification's compact derivative floorplan).
     - The floorplan stage's region report: the base's plan stopped at
       0.718 (run compact-fp1) and the left-right path alone at 0.632
       (compact-fp2). ``make compact-region-fault`` in CI (the WTA planned
       under the volume row stops at 1.611). Placement and global route of
       compact-fp3: +8.6 ps, no overflow. The floorplan check's placed
       densities
   * - K2
     - The base's rounding rule puts the die on either side of the area
       window for a 0.02% change of the estimate.
     - medium
     - The outline is fixed by hand in the derivative's settings: a core
       of 229.014 by 116.64 um, die 233.334 by 120.96 um, 28,224 um2,
       1.929:1.
     - The ``die_area_um2`` goal in ``sgm_compact``'s sign-off, and the
       floorplan check's utilization and aspect
   * - K3
     - Register skew at FF binds the tree (19 ps); the base met it at
       18.3 ps after nine tap trials, and a compact tree at 19.5 ps fails.
     - medium
     - The tree starts from the base's tap recipe and aims at about 18 ps
       at FF. A register left on a leaf of its own joins its nearest
       leaf, and the routed tree is evened out by threshold flavour from
       the root down (specification, section Clock tree bounds).
     - ``make clock-tree`` on the derivative, which ``make signoff``
       runs: 9.2 ps at FF (run clock-tree-1)
   * - K4
     - The lock check fails in every configuration until the project
       holds a copy of the derivative's locked limits, and release 1.2's
       verdicts no longer reproduce beside the new lock.
     - low
     - The copy and the configuration that includes it landed first
       (0ecc70c). The release notes say that release 1.2 was signed off
       beside the earlier lock, and release 1.3 signs off all five
       configurations again.
     - The lock item of every configuration, in CI and in the release
       run

Spare cells and the metal-only power-up fix
-------------------------------------------

The plan to give the compact derivative spare cells and to fix P1 on it
as a metal-only ECO (``sgm_compact_reset``) was read by a reviewer who had
no part in it and was given the requirements, the plan and the released
project's register port, reset synchronizers, interface description,
compact settings and sign-off configurations. Its findings are H1 to H5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Gating ``capture`` also gates the load of the 39 command bits, and
       with ``access`` and the ID bit 41 next-state cones change, more
       than the spares can build.
     - high
     - Only the ``access`` flip-flop is gated
       (``access <= capture & ~register_side_in_reset``). The command
       registers may load while blocked, since nothing reads them without
       an access.
     - The ECO stage's cone report, from the two synthesized netlists:
       exactly ``access``, ``read_hold[9]`` and the two new synchronizer
       stages change. Sign-off's equivalence of the revision with its
       patched RTL's netlist
   * - H2
     - A spare flip-flop behind the fill or array clock gate stalls the new
       synchronizer when the stream is idle, and the first register write
       after power-up is never acknowledged.
     - high
     - Spare flip-flops hang only on ungated ``core_clk`` leaves, or on
       ``reg_clk`` in one west-strip group in two. The ECO stage takes
       only a flip-flop whose leaf reaches ``core_clk`` through buffers
       alone.
     - The floorplan check's spare clock item (0 on a gated leaf). The ECO
       stage's spare report (both stages on ``clknet_leaf_53_core_clk``,
       ungated). The revision's ``power_up`` run, which writes and reads a
       register after power-up with no beat sent, on the RTL and in
       sign-off's gate-level check of the ECO netlist
   * - H3
     - A request already in the core's synchronizer when ``reg_rst_n``
       falls is served, while ``reg_ack`` stays low.
     - medium
     - The interface states the outcome: a request that reaches the core
       less than 3 ``core_clk`` edges after the fall may be served and is
       never acknowledged, a later one is dropped, and a ``reg_req`` held
       through the reset is made again and acknowledged.
     - The ``power_up`` run's sweep of ``reg_rst_n`` over 36 ``core_clk``
       offsets of a write's crossing, with the master dropping or holding
       its request, on the RTL and in the gate-level check
   * - H4
     - Every spare connection needs a new V1 cut on an M1 pin, which a
       rule that no layer under M2 changes forbids.
     - medium
     - The front end, V0 and M1 are held, V1 to V3 and M2 to M4 may
       change, and V4, M5 and above are held. V1 is an expected change.
     - ``make mask-layers`` on the two GDS streams (M2, V1, V2, M3, V3 and
       M4 changed, nothing held changed), seen to fail on a square planted
       on M1 (``make mask-layers-fault``). Sign-off's ``base_layers`` and
       held-layer items from V4 up. Sign-off's layer items count the vias
       on a layer, so M1, which every new V1 cut sits on, is held by the
       GDS comparison alone
   * - H5
     - Seven ``core_clk`` chains and one ``reg_clk`` chain cannot be
       balanced together, a chain per clock gate leaves one 752 short, and
       spare scan flip-flops with scan enable tied fail the chain checks.
     - medium
     - Chains are balanced per clock and may cross from one gate's leaves
       to another's. Spare scan flip-flops join their clock's chains with
       scan enable on ``scan_en`` and only D tied. The new synchronizer's
       first stage is never the last flip-flop of a chain.
     - The floorplan check on the derivative and on the revision (core
       chains 1,838 to 1,839, ``reg_clk`` chain 84, every flop chained and
       on ``scan_en``), the scan shift through every chain, and sign-off's
       crossings item on the revision

Low-power revision
------------------

The plan for the low-power revision ``sgm_low_power`` was read by a
reviewer who had no part in it and was given the requirements, the plan,
the kit's SRAM views and the sign-off command's help. The reviewer worked
the macro access patterns, the enable registers cycle by cycle, the
recovery floor against the 1.0 GHz step, the clock tree's bounds and the
power aim, and found L1 to L4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A recovery floor of 30 ps leaves a path at -11.7 ps after the
       1.0 GHz step, which takes 41.7 ps from every path at SS, with about
       1,500 cells to mend under the ECO's 3% cap.
     - high
     - The recovery stage keeps every path through a changed cell at
       50 ps or more at SS.
     - The recovery stage's setup histogram at SS in run low-power-1: no
       end under 41.7 ps. The stage has since left the flow (run
       low-power-2), and the 1.0 GHz revision's ECO found every path met
       at 1.0 ns (run low-power-ghz-2)
   * - L2
     - A leaf buffer resized after routing breaks the FF skew bound, or
       moves the latest register ahead of an SRAM tapped under it, and
       moves shift-mode hold.
     - high
     - Recovery leaves every clock-tree cell alone. The leaf buffers are
       sized while the tree is built, and the stage runs the clock-tree
       check and hold in both modes again, undoing any change that fails
       them.
     - ``make clock-tree`` and sign-off's hold items on the revision, and
       the stage's list of undone changes (run low-power-1). With no
       recovery stage nothing changes the tree after routing (runs
       low-power-2 and low-power-ghz-2)
   * - L3
     - An enable register that loads only on an access loads 0 at the
       access and never again, because the macro's gate is shut in the
       cycles after it. The clear write of an aggregating slot is lost.
     - high
     - Enable registers load in every cycle. Only address and write data
       hold between accesses.
     - ``make lockstep`` and the locked testbench on the revision's RTL
       and netlists
   * - L4
     - With the base's function and ID 0x01 the revision serves a random
       register request when ``core_rst_n`` is released before
       ``reg_rst_n`` has acted (P1).
     - low
     - The power-up order rule applies to the revision. The interface
       notes, the integration notes and the hand-off manifest say so. The
       fix of ``sgm_compact_reset`` stays out, so that the revision stays
       equal to the base cycle for cycle.
     - The integration notes' table of revisions that need the power-up
       order

Found by verification
---------------------

Sign-off's gate-level check of the tolerance revision, on its synthesized
netlist from one of three random start states, showed a fault that the
plan's reviews had not. It is in every revision (P1). The locked testbench
and sign-off's power check on the low-power revision showed two more
(L5 and L6). Both are closed: L5 by the row-buffer clocks as built, L6 by
the locked limits as they now stand.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Both resets low at power-up, and ``core_rst_n`` released after 10
       ``core_clk`` edges, before the register side's reset has passed its
       synchronizer. The request flip-flop can still hold its power-up 1,
       which the core serves as an access with the power-up address, write
       flag and data. From that start state ``COST_LOW`` read back
       0x16FC_00BB instead of 0x7654_3210, and with the core released
       5 ``reg_clk`` edges later every run passed.
     - medium
     - No change to the RTL, which is frozen in every revision. The
       interface description now requires ``core_rst_n`` to stay low at
       power-up until ``reg_rst_n`` has been low for 5 ``reg_clk`` edges,
       and the testbench's power-up follows that order. A later revision
       could make the core ignore a request until it has seen it low once
       after power-up.
     - Sign-off's gate-level check from random start states (eleven of the
       twelve runs failed from that start before, and all pass with the
       order). Fixed in ``sgm_compact_reset`` only (H1 to H5), whose
       ``power_up`` run releases the core first and fails on the unfixed
       RTL. Every other revision keeps the power-up order rule
   * - L5
     - The plan's row-buffer gates: a read clock that opens only for a
       read, and no write of row 7. The locked SRAM model checks the row
       buffers' accesses at the edges of ``rclk`` alone, and requires a
       write within 123 edges of every read. With either change every run
       of the locked testbench failed with "read 124 edges ago has no
       write within 123 edges, 125 reads waiting".
     - high
     - Row 7 is written as in the base. The read clock opens at an edge
       with a read or a write, and the write clock at an edge with a
       write. The read clock's saving falls to the edges with neither.
     - The locked testbench on the revision's RTL and netlists, with
       ``SGM_MACRO_CHECKS``: sign-off's bench, gate-level and mutant checks
       in runs low-power-2 and low-power-ghz-2 and in release 1.6
   * - L6
     - The locked limits name the power run ``workload``, which is neither
       a run of the bench (``test=workload,seed=1``) nor plusargs, so
       sign-off's power check, and the drop and power goal that follow
       from it, stop before they measure anything.
     - medium
     - The locked limits now leave the power run to sign-off's default,
       the bench run named after the workload (``test=workload,seed=1``),
       the run that the base's power comes from. The 1.0 GHz revision
       gives that run its own period. The stand-in target and the three
       pending rows are gone.
     - Sign-off's power, drop and power-goal checks with ``--release`` on
       both low-power revisions in release 1.6 (runs low-power-2 and
       low-power-ghz-2 recorded them: 94.1 mW and 96.35 mW)


1.0 GHz low-power revision
--------------------------

The plan for ``sgm_low_power_ghz`` changes no architecture: it repeats the
base's timing ECO on the low-power revision's routed layout, with the same
stage, limits and checks, so it was not reviewed again.

16-disparity derivative
-----------------------

The review of the plan for ``sgm_d16`` found two faults in how the
derivative is verified. Both are fixed in its patch series and make
targets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lockstep against the low-power RTL differs wherever a register
       reset meets an access, not only at power-up. With ``reg_rst_n``
       falling as the master starts a ``PENALTY`` write, the register side
       still raises its request at ``reg_clk`` edges 1 to 3 and the core
       sees it about 12 ns after the fall. The low-power RTL makes the
       write and the derivative drops it, so later reads and results
       differ, and every ``ID`` read differs (0x5347_0310 against
       0x5347_0110).
     - medium
     - The lockstep's reference is the derivative's own patch series
       without its memory patch: the low-power revision with the power-up
       fix at 16 disparities on the base's memories, built by ``make
       d16-reference-source``. Each copy takes its own module prefix, so
       only the memory mapping differs, and every output, ``ID`` and the
       register resets included, must be equal in every cycle. The fix's
       own behaviour stays covered by the power-up fix's tests.
     - ``make lockstep-d16`` (4 seeds of 2,000,000 core cycles, in CI and
       in the derivative's own checks of run release-1.7) and
       ``make lockstep-d16-long`` (12 seeds of 10,000,000, run d16-1), both
       passed with 80 and 400 resets a seed; ``make lockstep-d16-fault``
       (in CI), whose short row-buffer mask and mis-wired volume bit each
       fail on ``res_data``
   * - D2
     - Both locked benches instantiate ``quartzite_sgm``, so with the top
       renamed every bench-based check of ``sgm_d16`` (bench, coverage,
       mutants, gate-level simulation, four-state reset test) fails to
       elaborate.
     - low
     - The derivative's test patch makes three changes for the benches.
       It changes the module that the copy's testbench and reset testbench
       instantiate, and the folder from which the testbench reads its
       cases, and nothing else in them. It also adds a checker of the
       volume slots' accesses (``sim/volume_access_check.sv``), bound to
       the derivative's SRAM model under ``SGM_MACRO_CHECKS``, because
       the base's access checks live in the row-buffer model alone and a
       slot's enable held high survived the mutant check. The lockstep
       script names both tops for the lockstep bench.
     - Sign-off's bench, gate-level, coverage and mutant checks on
       ``sgm_d16`` (runs d16-1, d16-2 and release-1.7), and
       ``make reset-xcheck-d16`` in the derivative's own checks of the same
       runs

1.0 GHz revision of the 16-disparity derivative
-----------------------------------------------

The plan for ``sgm_d16_ghz`` changes no architecture: it repeats the
base's timing ECO on the derivative's routed layout, with the same stage,
the derivative's limits and the same checks, so it was not reviewed again.
