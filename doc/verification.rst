Verification
============

The block is verified against a bit-accurate reference model,
``model/sgm_model.py``, written from the specification. The generator
``tests/gen_cases.py`` drives the model with each run's beat stream and
writes the stimulus and the expected result beats into ``tests/cases/``, one
folder for each value of ``DISPARITIES``. The self-checking testbench
``tests/sgm_tb.sv`` reads ``ID`` to learn the size, loads the matching cases,
drives both streams and the register port, and checks every result beat,
register value and port rule of the interface description. The row-buffer
model in ``sim/`` adds checks at the macro pins, described below. A run
passes when its last line is ``BENCH PASS``.

Run ``python3 model/sgm_model.py --self-test`` to check the model on
hand-worked cases, and ``python3 tests/gen_cases.py`` to write the cases
again after a change to the model or the generator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - ``traffic`` (seeds 1, 2)
     - Random traffic with random gaps on ``cin_valid`` and random
       back-pressure on ``res_ready``
   * - ``errors``
     - Event for a closed region, repeated open and close, open with all
       five slots filling, kind 3, and every error counter run to 255 and
       cleared field by field
   * - ``registers``
     - Reset values, read-back, read-only and unused addresses, W1C,
       ``STATUS`` and ``REGIONS``, and five accesses back to back, each
       raised in the cycle after the previous ``reg_ack``
   * - ``core_reset``
     - Four rounds of a core reset in mid-traffic with a read in flight, and
       of a core reset followed by a beat and an access offered in the first
       cycle after it ends
   * - ``reg_reset``
     - Twelve register resets in mid-access, with traffic going on, each
       followed by a request in the first cycle after it ends
   * - ``both_resets``
     - Twelve times both resets together at their minimum length from a
       random reachable state, in three orders, and a core reset in scan
       mode
   * - ``reset_sweep``
     - Four rounds of each reset at its minimum length in each cycle of a
       register write, then the shortest core reset swept in 0.25 ns steps
       across a read and a write of ``PENALTY``
   * - ``directed``
     - Beats for one pixel back to back and with one beat between, long
       ``res_ready`` stalls in mid-row and over several rounds, with
       ``STATUS`` bit 17 read inside a stall, P1 = P2 = 31 with costs of 15,
       the diagonal edge cases, a region opened again while queued and
       while aggregating, and then beats offered as soon as ``cin_ready``
       allows after a pause of 0 to 4 cycles, timed at the pins
   * - ``order_free``
     - The three cases where the interface leaves the order free, each swept
       over the cycles where the two requests meet
   * - ``workload``
     - 25 regions of 112 event beats with the next open as soon as
       ``cin_ready`` allows. Prints ``FIGURE cycles_per_region``, which
       must be 256 or less, and gives the activity for power

Each reset run draws a new random position for every reset it makes, so the
four reset runs together try 96 reset positions and a scan-mode reset in one
seed each. ``make bench`` runs all eleven runs at 24 disparities in the
simulator in about 5 s on four cores. In sign-off's bench check they take
1.6 s of simulation together (figure ``rtl_simulation_s``), against the 40 s
that sign-off allows, and the workload measures 256 cycles a region.
Sign-off allows twelve runs, so the input pause groups close ``directed``
and the crossing sweep closes ``reset_sweep``, each with its own progress
lines and its own verdict. The longest run, ``reset_sweep``, takes under a
second in that check and 240,000 core cycles, within the testbench's limit
of 400,000. The bench steps time in femtoseconds, so every period given by
``+period_ns`` runs as given, and each run prints the core period it ran.

At power-up the testbench holds ``core_rst_n`` low until ``reg_rst_n`` has
been low for 5 edges of ``reg_clk``, as the interface description requires
(design review finding P1). Every other core reset that it makes lasts at
least the shortest core reset of the interface description, 8 rising edges
of ``core_clk`` and 6 of ``reg_clk``, which the testbench sets in one place.
An access that the core has served may still complete up to the 5th
``reg_clk`` edge of a core reset, and a write that does may have been
undone; after that edge none completes until the release.

Where a result depends on the slot that a region took, ``STATUS`` is checked
in full only where the model knows the slot. After a drain the testbench
then checks that the number of filling slots is right and that no slot is
queued or aggregating.

Long run
~~~~~~~~

``REGIONS`` wraps only after 65,536 regions, which takes about 16.8 million
cycles at one region every 256 cycles and so cannot fit the 40 s budget. The
run ``regions_wrap`` is therefore kept out of ``design.json``. It sends eight
regions of four events each, and then sends them again and again while the
testbench checks every result beat against the first pass of its region.
It reads ``REGIONS`` after 65,535, 65,536 and 65,537 regions and expects
0xFFFF, 0 and 1. Run it with ``make bench-long``, which ``make own-checks``
and so ``make signoff`` also run. It is deterministic. Three runs of
``make bench-long`` took 57 to 71 s each for 17.49 ms of simulated time, and
each checked 2,097,184 result beats.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The run ``order_free`` places one coincidence beat at a set offset from a
register write, in steps of one or two core cycles up to 48 cycles after the
rise of ``reg_req``. The sweeps start 24 cycles before it (``ERRORS`` and
``PENALTY``) or 12 cycles before it (``CONTROL``), and two ``PENALTY``
closes come 250 and 400 cycles early. The request is aimed at a
``reg_clk`` edge, so every offset can be reached. An access takes about 38
core cycles from the rise of ``reg_req`` to the rise of ``reg_ack``, so the
sweep covers each window with some margin on both sides. Each outcome is
judged on the measured times of the beat's acceptance, the rise of
``reg_req`` and the rise of ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Outcome accepted
     - Fixed outside the window
   * - Write of 0xFF to one ``ERRORS`` field while a kind-3 beat or a
       repeated close adds to that field (73 offsets)
     - The field reads 0 (cleared with the rest) or 1 (counted after the
       clear), and the other fields are unchanged
     - 0 for a beat accepted more than 16 cycles before ``reg_req`` rises,
       1 for one accepted after ``reg_ack`` rises
   * - ``PENALTY`` write while the region closed by the beat starts (39
       offsets)
     - All 32 beats of the region match the pass with the old values, or
       all match the pass with the new ones
     - New values for a close accepted after ``reg_ack`` rises, old values
       for a region whose first beat left before ``reg_req`` rose
   * - Write of 0 to ``CONTROL`` while a close is offered (31 offsets)
     - The close is accepted before ``reg_ack``, or it waits until enable is
       written back to 1. Either way the region is processed
     - No beat is accepted after ``reg_ack`` rises, and ``cin_ready`` stays
       low from the end of the access until the request that sets enable
       again

The generator gives the model the beat before the write. For ``PENALTY`` it
also writes the pass that the new values give, and the testbench accepts
either pass for that region. Both orders were seen in every case, in the
run ``order_free`` of ``make bench``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - First order
     - Second order
   * - ``ERRORS``
     - 36 cleared with the rest
     - 37 counted after the clear
   * - ``PENALTY``
     - 18 took the old values
     - 21 took the new values
   * - ``CONTROL``
     - 14 accepted before ``reg_ack``
     - 17 held until enable was set

Each check was seen to fail on a scratch copy of the RTL. With the ``ERRORS``
clear giving way to an increment in the same cycle, the field read 3 at an
offset of 10.8 cycles. With P1 taken from the register at each pixel instead
of from the region's start, a region's beats matched neither pass. With the
enable reaching ``cin_ready`` 48 cycles late, ``cin_ready`` was high after
``reg_ack``.

Input rate after a pause
~~~~~~~~~~~~~~~~~~~~~~~~

The last part of the run ``directed`` checks the rule of the interface
description, section Streams, that a beat offered as soon as ``cin_ready``
allows is taken two cycles after the previous one. It sends no gap and keeps
``res_ready`` high. Each of its 25 groups opens a region of its own and
sends four events into it, so that no open meets the pause. The testbench
then offers a first beat with the port idle, holds the second back 0 to 4
cycles past the first edge that could take it, and offers the other two back
to back behind it. The groups differ in where a close stands among the four
beats, and events after a close are dropped and counted. Each acceptance is
timed at ``cin_valid`` and ``cin_ready``, each group prints its spacing, and
once the run's results and counters are checked, it fails if a beat offered
at once was taken later than two cycles after the one before.

On the RTL of commit 51b5cbf the run fails in 4 of the 25 groups, with every
earlier check of ``directed`` passed. After a one-cycle pause that follows
an event into a filling region, the beat behind the pause is held a cycle,
and the next one is taken three cycles after it. The fill unit that opens
the input in the cycle before a kept beat leaves passes all 25 groups.

Core reset across the register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of the run ``reset_sweep``, in a segment of its own, writes
``PENALTY`` = 0x0000_0A05 and then asserts ``core_rst_n`` for the shortest
core reset at 240 positions of a read of ``PENALTY`` and at 240 of a write.
The positions run in 0.25 ns steps from the ``reg_clk`` edge that raises
``reg_req`` to one ``reg_clk`` period past the completion of an undisturbed
access, which comes 50 ns after that edge, so they cover the request's
crossing and the acknowledge from its rise in the core to its fall.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Check
     - Rule at each position
   * - (a)
     - A read returns 0x0000_0A05 or the reset value 0x0000_1004, and one
       that completed before the fall returns 0x0000_0A05
   * - (b)
     - ``read_hold`` of ``sgm_regs`` does not change while ``ack_synced`` is
       high (specification, section Crossing)
   * - (c)
     - No access completes at a ``reg_clk`` edge that ends a cycle in which
       the core side's reset of ``sgm_regs`` was high, since ``reg_ack``
       must fall a cycle before that logic enters reset (interface
       description, section Resets)
   * - (d)
     - The access completes exactly once. ``PENALTY`` then reads the reset
       value, or after a write the written value if the write completed
       after the 5th ``reg_clk`` edge of the reset, and either value if it
       completed up to that edge

Checks (b) and (c) reach inside the design, so they stand under the define
``SGM_RTL_PROBES``, which ``tools/bench.py`` takes from ``rtl_defines`` of
the bench in ``design.json``. Sign-off's bench, gate-level and mutant runs
leave it out and judge the pins alone. During the sweep the port monitor
counts its faults instead of stopping the run, and the run fails at the end
of the sweep with the number of positions that fail each check.

The table gives the number of positions that fail each check on three
versions of the RTL, with the testbench as it is now.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - RTL
     - (a)
     - (b)
     - (c)
     - (d)
     - Positions that fail
   * - Commit 51b5cbf
     - 0
     - 0
     - 249
     - 0
     - 249 of 480
   * - Commit e642932
     - 0
     - 0
     - 296
     - 0
     - 296 of 480
   * - Commit cba2ae2
     - 0
     - 0
     - 0
     - 0
     - 0 of 480

On the RTL of commit 51b5cbf an access whose acknowledge is already
crossing completes after the core side has entered reset. The RTL of commit
e642932 holds the core side's reset while an acknowledge is on its way, but
its core side enters reset in the cycle after the synchronized request
falls. That is one ``reg_clk`` cycle before ``reg_ack`` completes the access
at the pins, so a configuration register can already be back at its reset
value when the access completes. The RTL of commit cba2ae2 drops the
request at the edge that completes the access, so the core side enters
reset only after that edge, and every position passes.

Checks (a), (b) and (d) and the port monitor's limit were each seen to fail
on a scratch copy of the RTL of commit 51b5cbf or of the testbench. With
the old shortest core reset of 8 ``core_clk`` edges alone, the core serves
the read again after the release and reloads ``read_hold`` with 0x0000_1004
while ``ack_synced`` is high, and (b) failed at 55 positions. With
``read_hold`` cleared by the core reset, (a) failed at 80 positions and (b)
at 120. With ``PENALTY`` kept through a core reset that meets a request,
(d) failed at 30 positions. With the port monitor's limit set to the 3rd
edge, its check failed at 30 positions.

Row-buffer access checks
~~~~~~~~~~~~~~~~~~~~~~~~

The simulation model ``sim/fakeregfile_128x64.sv`` checks the pins of every
row-buffer instance against the rules of the specification, section Row
buffers, and the interleave of section Interleave and row rounds. The
testbench build defines ``SGM_MACRO_CHECKS`` (the ``defines`` of the bench in
``design.json``), so the checks run in ``make bench`` and in sign-off's bench,
gate-level and mutant runs. The scan shift check and the four-state reset
test do not define it. Scan shift moves these pins through pattern data, so
the rules do not hold there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Reason
   * - No entry is written at two edges in a row
     - Consecutive cycles of a round carry different lanes, and a pixel
       writes only its own lane's entry
   * - Every read is followed by a write within 5 to 123 edges
     - Each read belongs to a pixel, whose write trails its read by more
       than 4 and less than 124 cycles
   * - No edge reads and writes one entry
     - The write trails the read by the same number of cycles in every
       path
   * - ``ren_in`` and ``wen_in`` are never unknown
     - Both come from flip-flops that the core reset clears

The pins mean nothing until the core reset has acted, so each instance arms
its checks at the first spell of six edges with both enables low. A core
reset of the minimum length gives seven, because the array clock runs
through the reset. In operation a read never waits through more than four
quiet edges, so a quiet spell also drops the reads that a core reset cut.
The row buffers sit behind the array's clock gate, and the checks count the
edges that reach them. In sign-off's gate-level check, on the synthesized
and the final netlist from three random starts and from all ones, all 88
runs armed the checks of all nine instances and passed.

The checks were seen to fail on the two top-path mutants that survived
before. With the write enable stuck at 1, the entry of lane 0, column 0 was
written at two edges in a row. With the read enable stuck at 1, a read had
no write within 123 edges. Both failed every run in ``make bench`` on a
scratch copy of the RTL, and sign-off's mutant check caught both in the run
``traffic`` (seed 2).

Array clock check
~~~~~~~~~~~~~~~~~

Under the same define, each row-buffer model also adds the edges at its
clock pin to a counter in ``sim/array_clock_pkg.sv``, which sign-off lists
with the model and ``make bench`` compiles ahead of it. The testbench reads
the counter at every falling edge of ``core_clk``, when each rising edge of
the cycle has reached all nine row buffers, and holds the bounds of the
specification, section Clocks. The counts below are from the eleven runs of
``make bench``, counted in a scratch copy of the testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Where it is checked
   * - From the fifth edge of a core reset until its release, every edge
       reaches every row buffer
     - 548 core resets, the initial one of each run among them, most of
       them in ``reset_sweep``
   * - While no region is in the array, no row buffer sees an edge after
       the last result beat, nor after the fifth edge after a core reset
       ends
     - 630 idle stretches, together 285,000 of the 454,000 cycles, among
       them the end of every run

The testbench counts a region as in the array from the acceptance of its
close until its 32nd result beat, and prints the number of row buffers it
watches at the start of each run. A run in which no row buffer counts its
edges fails. In sign-off's gate-level check, on the synthesized and the
final netlist, all 88 runs passed with the check in place.

The check was seen to fail on a scratch copy of the RTL with the reset term
of the array clock gate's enable inverted. Every run in ``make bench``
failed in its initial core reset with ``array clock: 0 row-buffer edges at
core_clk edge 5 of a core reset, expected 9``, and so did every run of
sign-off's bench on that copy. With the reset part of the check switched
off in a scratch copy of the testbench, every run failed at core cycle 249
or 250, when the cases are loaded, with ``array clock: 9 row-buffer edges
at core cycle 249, with the array idle since cycle 15``. With the gate held
open 18 cycles longer after a round, 9 of the 11 runs that the bench had
then failed on the idle bound.

Four-state reset test
---------------------

``tests/reset_xcheck_tb.sv`` starts the block from unknown values, holds
both resets for 8 edges, and checks that ``cin_ready``, ``res_valid`` and
``reg_ack`` are never unknown afterwards, that ``res_data`` and
``reg_rdata`` are 0, and that ``cin_ready`` rises within 270 cycles. It
runs in the simulator's four-state mode. With ``logic_reset`` tied low in a
scratch copy of the reset synchronizer it failed with 1,624 unknown or
wrong outputs.

Checks on the layout
--------------------

Sign-off does not trace scan chains or count threshold flavours, so four
short checks of the project's own run after it in ``make signoff``
(``make own-checks``, and ``make own-checks-compact`` for the compact
derivative), together with the long bench run above. Each was seen to
fail on a spoiled input.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it holds
     - Seen to fail on
   * - ``scripts/scan_shift.py``
     - Traces every chain from ``scan_out`` to ``scan_in`` through the
       final netlist, then shifts a pattern longer than the longest chain
       through all eight chains at once at 100 MHz and checks each output
       bit and its inversion. Chains must be single-clock and the seven
       core chains within one flop of each other.
     - Two SI nets swapped (607 flops on no chain), and the scan enable
       tied low (every output bit unknown); ``make scan-shift-faults``
   * - ``scripts/vt_share.py``
     - SLVT cells at most 35% of the standard cells
     - A limit of 0.5% against the measured 1.7%
   * - ``scripts/floorplan_check.py``
     - Utilization, aspect, halos and keep-outs, pin sides and order,
       macro orientation and grid, routing layers, chain count, clocks,
       balance and ends, and each region's planned density against the
       placement density, with its placed density beside it. The compact
       derivative runs it with its own settings, utilization and aspect
     - ``--inject`` with each kind of fault, for example an SRAM turned
       to S, or a region planned half as full again (``region``, which
       failed the compact derivative's array region at 0.910)
   * - The floorplan stage's region budget
     - Stops a floorplan with a region planned over the placement density
     - ``make compact-region-fault``, in CI: the WTA planned under the
       compact derivative's volume row as well stops at 1.611
   * - ``tests/reset_xcheck_tb.sv``
     - The four-state reset test above, its log capped at 1,000,000 bytes
     - ``logic_reset`` tied low, and on the derivative the same fault
       stopped at the cap (``make reset-xcheck-d16-fault``, in CI)

Mutants and coverage
--------------------

The sign-off command draws mutants of the RTL and requires the runs to
catch most of them. Early survivors led to new tests. A register request
raised while the previous acknowledge was still high is caught by the
back-to-back accesses, and a scan-mode reset that missed the logic by
``both_resets``. The row-buffer write and read enables of the top path stuck
at 1 are caught by the row-buffer access checks. The reset term inverted in
the enable of the array's clock gate is caught by the array clock check in
the initial core reset of every run. Sign-off's mutant check drew it as
mutant 14 in run tolerance-1 and recorded it caught by ``traffic``
(seed 2).

The acknowledge term of the register side's request condition stuck at 1
was listed as redundant, but it is not. A core reset that drops the core's
acknowledge just before the register side sees it leaves the synchronized
acknowledge already low in the cycle of ``reg_ack``, so without the term a
second request starts and a second ``reg_ack`` follows with no request. The
second round of ``reset_sweep`` hits that position and catches it.

Sign-off's mutant check caught 29 of 30 drawn mutants at 24 disparities
(bar 26), and 19 of 20 in control logic (bar 14), before the array clock
check was added. The survivor of the first draw was the inverted reset term
of the array's clock gate. With the check, the base's sign-off in run
tolerance-1 caught 30 of 30 and 19 of 20, and one survivor remains, the
same in the revision's own sign-off. Sign-off proved the two mutants of the fill unit's clock
gate equivalent and drew others in their place, and they are listed with the
survivor because no test could catch them either. None changes an output or
a pin of a macro that a stated rule governs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no check can catch it
   * - The value of a released slot stuck at 0 (survivor)
     - The free state is encoded as 0.
   * - Enable of the fill unit's clock gate stuck at 1, at the cell's pin or
       through the reset term (proved equivalent)
     - The gate then never closes, and the unit's flip-flops are clocked
       while it is idle. They keep their values then, because the enable
       covers every cycle in which one of them changes. No macro is on the
       fill clock, so neither a port nor a macro pin changes.

Sign-off's coverage check gives 100% of lines (703 of 703) and of branches
(201 of 201) over all runs, against a bar of 90%. On the RTL of commit
cba2ae2 its mutant check caught 30 of 30 drawn mutants and 19 of 20 in
control logic, and the survivor is again the released slot's state stuck
at 0.

Check-tolerance revision
------------------------

The check-tolerance revision is verified on a patched copy of the sources.
``make tolerance-source`` applies ``eco/sgm_tolerance_rtl.patch`` and
``eco/sgm_tolerance_tests.patch`` to a copy of the RTL, model, generator,
testbench and SRAM models under ``build/eco-tolerance/source``, writes the
cases again with the patched generator, and writes the revision's
``design.json``, which sign-off reads through ``signoff/sgm_tolerance.toml``.
The patched model takes T from ``CHECK``, resets it to 1 with the core and
keeps it through a register reset, and at T = 1 computes what the base
model computes.

The base's cases on the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eleven runs of the base keep their cases, and
``scripts/revision_cases.py`` compares the regenerated copy with
``tests/cases`` line by line in every ``make tolerance-source``. It passes
only where a read of ``ID`` expects revision 0x02, where a read of 0x20
expects ``CHECK`` instead of 0, or where a write to 0x20 changes only the
bits of T. It finds 34 such lines and no other change. Note that one of
them is a change of stimulus. The run ``registers`` writes all ones to 0x20
as an unused address, and in the revision that write would set T to 3 and
change 22 result lines of the later traffic, so the revision's generator
writes 0xFFFF_FFFD there, which leaves T at 1. The check was seen to fail on
the all-ones write with ``24 changed otherwise``. In the revision's
testbench the unused address that a register reset test reads moves to
0x24.

The run ``tolerance``
~~~~~~~~~~~~~~~~~~~~~

The revision's bench adds the run ``tolerance``, its twelfth. It reads the
reset value of ``CHECK``, writes ``PENALTY`` as the firmware of release 1.1
does, and sees T stay at 1. It then writes each T from 0 to 3 in an idle
stretch, with the other bits set, ahead of regions whose checked pixels
have left and right winners 0 to 4 apart. At 24 disparities these regions
hold between 527 and 1,241 checked pixels for each T, and at least 30 at
each distance, and the generator refuses a case in which any T and
distance up to 4 is missing. A register reset during traffic leaves T at 0,
and a core reset returns it from 3 to 1.

Seventeen writes of ``CHECK`` then meet the results of two regions each,
thirteen of them with ``res_ready`` held low across the access. The
generator writes the pass of the old T and the pass of the new T for those
regions, and the testbench compares each result beat with both. A beat that
left before ``reg_req`` rose must take the old T, and one that left after
``reg_ack`` the new T, except the first three beats after a hold, which were
waiting at the output. In the run 672 of 1,088 beats told the two T apart.
Of the waiting beats 16 kept the old T and 10 took the new, and three
meetings had all three waiting beats on the old T.

``make bench-tolerance`` runs the twelve runs in the simulator in 5.6 s, and
in sign-off's bench check they take 2.3 s of simulation. The run was seen
to fail on the base RTL (``ID reads 53470118, expected revision 02``) and on
scratch copies of the revision's RTL with T sampled every 128 cycles, with
a core reset that leaves T, with a register reset that clears T, with
``CHECK`` resetting to 0 and with ``<`` in place of ``<=`` in the compare.

The logic stage
~~~~~~~~~~~~~~~

``scripts/eco_cones.py`` simulates the base's and the patched synthesized
netlists, and the routed base, from the same 16,384 random values at the
ports and register outputs. The routed base must match the synthesized
base at every register input, SRAM input and output port but the scan
outputs, and did. The stage ``eco/sgm_tolerance.tcl`` stops when an input
of a new cell has no driver. That check was seen to fail on a scratch copy
of the stage that gave the new registers' outputs new nets, with ``22
inputs of new cells have no driver``. Sign-off's equivalence check and the
project's own then prove the revision's netlist against the patched RTL.

Power-up fix revision
---------------------

The power-up fix revision is verified on a patched copy of the sources as
well. ``make compact-reset-source`` applies ``eco/sgm_compact_reset_rtl.patch``
and ``eco/sgm_compact_reset_tests.patch`` under ``build/compact_reset/source``
and writes the cases again. ``scripts/revision_cases.py`` allows only reads
of ``ID`` that expect revision 0x03, and finds 28 such lines and no other
change. The locked testbench runs unchanged on the compact derivative in
its sign-off.

The run ``power_up``
~~~~~~~~~~~~~~~~~~~~

The revision's bench adds the run ``power_up``, its twelfth. Sign-off
allows twelve runs, so the three tests of the revision share it:

* Power-up in the order that the earlier revisions forbid: ``core_rst_n``
  is released 10 ``core_clk`` edges after power-up and ``reg_rst_n``
  12 ``reg_clk`` edges in. The run then reads ``CONTROL``, ``PENALTY``,
  ``COST_LOW`` and ``COST_HIGH`` against their reset values, reads ``ID``,
  and writes and reads ``COST_LOW`` before any beat is sent, while the fill
  unit's clock gate is shut.
* A sweep of ``reg_rst_n`` over 36 ``core_clk`` offsets (-8 to 27) around
  the ``reg_clk`` edge that takes a ``PENALTY`` write. For each offset the
  bench counts from its own clock edges when the request reached the core,
  and checks the interface's outcome: no acknowledge and any value inside
  the order-free window, no acknowledge and the old value after it, and
  with ``reg_req`` held through the reset an acknowledge after the release
  and the new value (a held read returns ``PENALTY``). On the fixed RTL 8
  offsets fall after the window and were dropped.
* Eight power-up states made at the pins: a write is left in the port under
  a core reset, the register reset falls with the request still high, the
  core is released 10 ``core_clk`` edges later and the register side 12 to
  40 ``reg_clk`` edges later. Each state reads the reset values and ``ID``
  and makes a write with no beat sent.

The simulator starts the RTL's flip-flops unknown, and an unknown request
is never served, so the RTL run makes its power-up states at the pins.
Sign-off's gate-level check runs every run on the ECO netlist from random
flip-flop states. The run was seen to fail on a copy of the unfixed RTL
with only the ``ID`` byte changed: 8 of the offsets after the window landed
the write, and the made power-up states read ``COST_LOW`` as 0xCD28_777A
and ``PENALTY`` as 0x0000_1605.

Spare cells and the mask layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check counts the derivative's spare groups in each region
and beside each target, checks that every group is whole, and traces every
spare flop's clock to ``core_clk`` without a gate, or to ``reg_clk`` in the
west strip. It was seen to fail when the west strip's groups were dropped
(``--inject spares``).

``scripts/mask_layers.py`` compares the derivative's and the revision's
GDS layer by layer, with the kit's layer map, and fails where M1, a layer
under it, an implant or marker layer, or a layer from V4 up differs.
``make mask-layers-fault`` plants a 0.2 um square on M1 and sees it fail
for M1. The ECO's own views stage runs the router's wiring check on the
spliced routes, which found 17 overlaps and a loop on a first splice that
let new branches run over old wires.

Low-power revision
------------------

The low-power revision is verified on a patched copy of the sources.
``make low-power-source`` applies ``flow/low_power/sgm_low_power_rtl.patch``
under ``build/low_power/source`` and writes the cases again, which match
the base's in every line. The locked testbench runs unchanged on the
revision's RTL, and sign-off runs it again on the synthesized and the
routed netlists from random and all-ones start states, with the row-buffer
access checks and the array clock check on.

Lockstep with the base
~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` runs the base and the revision side by side in one
simulation (``verify/lockstep_tb.sv``, prepared by ``scripts/lockstep.py``,
which prefixes the revision's modules and package with ``lp_``). Both take
the same random traffic: opens, events and closes of regions with random
stalls on both streams, register reads and writes of every address,
``CONTROL`` turned off and on while traffic runs, and resets of each
domain alone and of both, after the power-up order of the interface
description. Every output port is compared at every falling edge of both
clocks. Four seeds of 200,000 core cycles run in CI, and ``make
lockstep-long`` runs eight seeds of 3,000,000 cycles. ``make
lockstep-fault`` plants a revision that drops the row buffers' writes of
column 31 and must fail on a result beat.

1.0 GHz low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO netlist of ``sgm_low_power_ghz`` is proved equal to the
revision's patched RTL (``make equivalence-eco-low_power_ghz``, on the
revision's synthesis stages), the scan shift runs through all eight chains
of its netlist, and sign-off runs the locked testbench on it from random
and all-ones start states, with the row-buffer access
checks on (runs low-power-ghz-2 and release-1.6).

1.0 GHz revision of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO netlist of ``sgm_d16_ghz`` is proved equal to the derivative's
patched RTL (``make equivalence-eco-d16_ghz``, on the derivative's
synthesis stages, the eleven SRAMs compared at their pins), the scan shift
runs through all eight chains of its netlist against the derivative's
chain list, and sign-off runs the locked testbench with the derivative's
cases on it from random and all-ones start states, with the row-buffer and
volume access checks on (run d16-ghz-1). The bench, the lockstep and the
four-state reset test are the derivative's, since the ECO leaves its RTL
unchanged.

Power
~~~~~

``scripts/power_breakdown.py`` breaks a sign-off run's workload power down
by group, unit, macro pin kind and clock gate, from the run's figures, its
per-instance table and the activity of every pin. It checks that the
groups add up to ``power_mw`` and that each macro's pins add up to its
instance's power, and stops on a missing file, figure or column and on a
line that it cannot read. ``make power-breakdown-faults`` feeds it nine
broken inputs, each of which must stop it. The workload power of both
low-power revisions comes from sign-off's own power check on the bench's
workload run, at 1.0416 ns and at 1.0 ns (design review L6, closed).

16-disparity derivative
-----------------------

The derivative is verified on its patched copy under ``build/d16/source``,
which ``make d16-source`` builds from its patch series, with the cases
written again at 16 disparities. ``make bench-d16`` runs the twelve runs of
the testbench on it in the simulator, and sign-off's bench check runs them
again (``signoff run signoff/sgm_d16.toml --only design,bench``). Both
pass. The testbench is the locked one as the power-up fix's test patch
leaves it (``ID`` revision 0x03 and the ``power_up`` run), and the
derivative's own test patch changes it in two places only: the module it
instantiates and the folder of its cases.

Volume slot access checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's model of ``fakeram_256x64`` is written as the locked
``fakeram_256x128`` model is, with no checks of its own. A checker in the
test patch, ``sim/volume_access_check.sv``, is bound to every instance of
it and checks its pins under ``SGM_MACRO_CHECKS``, as the row-buffer model
checks its own. Sign-off's bench, gate-level and mutant checks read it as
part of the SRAM's model (``signoff/sgm_d16.toml``). Fill writes
back every word that it reads and the array clears every word that it
reads, so no word may be read a third time before it is written. The
second read comes from a beat that merges into the previous beat's pixel.
The checks arm when word 0 is written at four edges in a row, which only a
core reset does, and the clear after the reset writes every word, which
ends the reads that the reset cut. A run in which no reset arms them fails.

Sign-off's mutant 5, slot 3's enable held high, fails the ``traffic`` run
(seed 1) on these checks (``signoff run signoff/sgm_d16.toml --only
design,bench,coverage,mutants``). Written first inside the model, the same
checks failed every run of ``make bench-d16`` under that mutant at 333 ns
with ``word 0 read 3 times with no write of it``, and saw no violation in
two lockstep seeds of 1,000,000 cycles compiled with them.

Lockstep with its reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference is the derivative's patch series without its memory patch,
which gives the low-power revision with the power-up fix at 16 disparities
on the base's memories (``fakeram_256x128`` slots and three row buffers a
path). ``make d16-reference-source`` builds it under
``build/d16_reference``, and its design file lists the SRAMs that its RTL
uses. Both copies have the top ``quartzite_sgm_d16``, so
``scripts/lockstep.py`` prefixes the reference's modules with ``ref_`` and
the derivative's with ``d16_``, and ``--reference-name reference`` makes
the bench and the script call the first copy the reference in every
message. The SRAM models and kit cells stay shared.
The testbench and traffic are those of the low-power revision's lockstep,
so every port is compared at every falling edge of both clocks, ``ID`` and
every other register is read, and both resets are pulsed during traffic.
Event pairs draw disparities 0 to 17, so that some fall at or above
``DISPARITIES`` and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Target
     - Runs
     - Result
   * - ``make lockstep-d16``, in CI and in ``make own-checks-d16``
     - 4 seeds of 2,000,000 core cycles
     - Passed, 29 to 36 s a seed, 86,823 to 92,924 result beats and 80
       resets each
   * - ``make lockstep-d16-long``
     - 12 seeds of 10,000,000 core cycles
     - Passed, 132 to 170 s a seed, 441,607 to 459,405 result beats and
       400 resets each
   * - ``make lockstep-d16-fault``, in CI
     - Two planted faults in the derivative, one seed each
     - Both failed on ``res_data``, as required

The planted faults are in the memory mapping. With the last row buffer's
write mask one bit short, lane 15 never writes bit 5 of its path cost, and
the first difference came at core cycle 944. With bit 0 of the volume word
taken from bit 63, it came at core cycle 1,585. The
target fails when a planted run passes or fails for another reason than a
difference in ``res_data``. Both targets together take about 70 s with two
jobs (``LOCKSTEP_JOBS=2``).

Four-state reset test
~~~~~~~~~~~~~~~~~~~~~

``make reset-xcheck-d16`` runs the four-state reset test on the
derivative's RTL with its copy of the reset testbench. It passes. ``ID``
reads revision 3 after 307 core cycles, and the 32 result beats of one
region have no unknown bit. On a scratch copy with ``logic_reset`` tied
low it failed with ``cin_ready``, ``res_valid`` and ``res_data`` unknown.

The target polls the size of its log and stops a run whose log reaches
1,000,000 bytes (``RESET_XCHECK_LOG_BYTES``), which then fails with the log
cut to that size. A passing run writes about 320 bytes. The cap is needed
because a failing run can fire the volume slots' access checks in every
cycle, and the simulator keeps running when its output is cut off.
``make reset-xcheck-d16-fault``, in CI, ties ``logic_reset`` low in a copy
of the synchronizer and must fail at the cap. It does so within seconds,
with the checks' assertion messages in the first lines of the log.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/sgm_d16.toml --only
coverage,mutants``, and the base's from the same run on
``signoff/sgm.toml``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Derivative, first run
     - Derivative, with the volume checks
   * - Lines
     - 701 of 701
     - 698 of 698
     - 698 of 698
   * - Branches
     - 201 of 201
     - 192 of 193
     - 192 of 193
   * - Mutants caught (bar 26 of 30)
     - 30 of 30
     - 29 of 30
     - 30 of 30
   * - Control mutants caught (bar 14 of 20)
     - 19 of 20
     - 19 of 20
     - 19 of 20

The missed branch is the arm of the output data register that loads
nothing (``sgm_out.sv``, line 75). The low-power revision clocks that
register only when it loads, so the arm is reached only with the gate held
open in test mode, and the low-power revision's coverage misses the same
branch. The control survivor is the base's, a released slot's state stuck
at 0, which is the code of the free state. Mutant 5, slot 3's enable term
stuck at 1, is set aside in the base as a change of a RAM's idle pins. For
the derivative that proof ran out of time and the mutant survived, until
the volume slot access checks caught it in ``traffic`` (seed 1).

Known weaknesses
----------------

* The reset term of the fill unit's clock-gate enable is never shown at
  work, for the reasons given for its mutants above.
* The revision's testbench reads its cases from the patched copy's path,
  so it runs only from ``build/eco-tolerance``.
* In the revision's ``registers`` run, the all-ones write to 0x20 sends
  0xFFFF_FFFD, so that run never sets T to 3. The ``tolerance`` run writes
  every T with the other bits set instead.
* 38% of the beats that meet a ``CHECK`` write at 24 disparities come out
  the same under both T, so they do not show which T they took. The
  exception for waiting beats is taken as the first three beats after
  ``reg_ack``, so a T that arrives up to three beats late passes, as the
  rule allows. No reset is swept across a ``CHECK`` access.
* ``regions_wrap`` runs outside sign-off, so in sign-off's mutant and
  coverage checks ``REGIONS`` never reaches 128. Only ``make bench-long``
  checks bits 15 to 7 and the wrap.
* Which slot a region takes is checked only where the model knows it.
  Elsewhere only the count of filling slots after a drain is checked.
* The array clock check allows for the margins of its bounds, so a gate
  that opens one edge late in a core reset, or stays open up to eight
  cycles too long after a round, goes unseen. It sums the edges of all nine
  row buffers, so a cycle in which one buffer sees two edges and another
  none would pass.
* A row-buffer read that waits through six quiet edges is dropped as cut by
  a core reset, so a fault that stalls a read that long while the clock
  runs goes unseen. The volume slot model has no access checks.
* The order-free checks take the window of a write from the rise of
  ``reg_req`` to the rise of ``reg_ack``. The interface states that window
  for reads and for the cost table but not for every write.
* The bench does not show that a core reset needs all 6 ``reg_clk`` edges
  of the interface description. On the RTL of commit cba2ae2 every run
  passes with the shortest core reset cut to 4 edges, and only at 3 does
  the crossing sweep fail, on (d) at 38 positions.
* Each reset run uses one seed and one phase of ``reg_clk`` against
  ``core_clk``. The phase drifts through every value within a run, because
  the periods are not multiples of each other.
* The power-up fix's sweep covers ``PENALTY`` alone, with one seed. Its
  taking edge is the one after the master raises ``reg_req`` with the port
  idle, not an edge that the bench observes, and a reset that falls after
  that edge is always inside the window, so dropped requests come only
  from resets in the cycle before it. Metastability is not modelled.
* On the RTL the ``power_up`` run makes its power-up states at the pins;
  random flip-flop states are tried only by sign-off's gate-level check,
  where the fault showed in about 3% of random starts of the unfixed
  netlist.
* An acknowledge is judged from the master's side: a ``reg_ack`` pulse in
  the first 3 edges of a register reset, after the master dropped
  ``reg_req``, is not counted. The other monitors cover ``reg_ack`` from
  the fourth edge on.
* The lockstep bench drives the reset order of the interface description
  at power-up only, and holds ``scan_en`` and ``scan_mode`` at 0. It
  compares ports, so an internal difference that never reaches a port in
  the runs goes unseen.
* A mutant that holds one of the low-power revision's SRAM gates open, or
  the gate of a slot's address and data, of a slot's read data or of the
  output port's data, is equal in function and changes only power: an
  SRAM ignores an edge without its enable, so its address and data matter
  only at an access, the slot's read data register would load the value
  that it holds, and the port data register still loads only under the
  conditions inside its gate. No bench can catch such a mutant. The other
  new gates are not of this kind: held open, a WTA store group shifts in
  every cycle, which ``traffic`` catches (mutant 6 of run low-power-1),
  and the drain stages and the skid would load while stalled.
* The locked testbench's row-buffer checks see the write port at the read
  clock's edges, so the revision's read clock carries every write edge.
  Gating the read clock for reads alone could not be checked by that bench
  and was left out (design review L5).
* The derivative's lockstep compares it with a reference built from the
  same patches, so a fault in the shared low-power, power-up fix or top
  patches shows in neither copy.
* The four-state reset test does not see unknown row-buffer contents. With
  the last row buffer's mask at 0, so that lanes 11 to 15 and two bits
  of lane 10 are never written, it passed, because the RTL's comparisons take an unknown
  condition as false. The lockstep's planted short mask is caught.
* A four-state reset test that reaches its log's cap is stopped before the
  testbench prints its verdict, so the log shows the first assertion
  messages and not the count of unknown outputs. The target ends the log
  with a verdict of its own, ``reset-xcheck: FAILED, the run was stopped
  when its log reached the cap of 1000000 bytes``, and prints the same
  line, which ``make reset-xcheck-d16-fault`` checks in CI. Before the cap,
  such a run on a scratch copy of the derivative wrote an 11 GB log.
* The volume slot access checks watch the derivative's SRAMs alone. The
  released configurations keep their sign-off as it was released.
  They bound the reads of a word against its writes and do not check the
  data that a read returns.
