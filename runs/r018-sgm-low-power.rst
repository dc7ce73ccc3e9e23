Low-power revision of the base
==============================

Run low-power-1: the low-power revision ``sgm_low_power``, laid out afresh
from the patched RTL's netlist with the base's die, pins, macros and grid,
at 960 MHz. ``make low-power`` builds it in ``build/low_power``. The
workload power is 94.11 mW against the base's 111.81 mW (closure-1) and
the goal of 100.0 mW. Sign-off is OPEN, with every check passed but the
three that the locked limits' name of the power run stops (design review
L6).

This run decided that the power recovery stage does not pay for itself:
it left the revision's flow afterwards, and run low-power-2
(``runs/r020-sgm-low-power-2.rst``) lays the revision out without it. The
commands below that name ``flow/low_power/recover.tcl`` and ``make
power-low-power`` refer to commit 4e20f40.

Breakdown of the base
---------------------

``scripts/power_breakdown.py`` reads the base's sign-off run (closure-1
layout, release-1.4 sign-off): its group figures, its per-instance table
and the activity of every pin of the gate-level workload run.

.. list-table::
   :header-rows: 1

   * - Group
     - Base (mW)
     - Share
   * - Macros, fixed part of the limits
     - 38.00
     - 34.0%
   * - Macros, SRAM models
     - 48.12
     - 43.0%
   * - Clock tree
     - 5.57
     - 5.0%
   * - Flip-flops
     - 15.09
     - 13.5%
   * - Logic
     - 3.22
     - 2.9%
   * - Leakage (1.81 of it in the SRAMs)
     - 1.82
     - 1.6%
   * - Total
     - 111.81
     -

The SRAM models' part is their clock pins, at 1.345 pJ an edge, and their
enables; sign-off counts no power at the address and data inputs, whose
transitions the Liberty would price at 1.77 mW.

.. list-table::
   :header-rows: 1

   * - Macro pin kind
     - Edges or transitions a second, each
     - Base (mW)
   * - Volume slot ``clk`` (5)
     - 1.92e9, free running
     - 12.91
   * - Row buffer ``rclk`` (9)
     - 1.45e9, the array clock (75% of cycles)
     - 17.53
   * - Row buffer ``wclk`` (9)
     - 1.45e9
     - 17.53
   * - Enables (14 SRAMs)
     -
     - 0.09

By unit, the volume is 35.5 mW (33.6 of it SRAMs), each downward path
19.9 mW (18.1 SRAMs), the WTA 6.8 mW (6.4 flip-flops, of which the drain
buffer's store is 3.65 mW in 3,328 flip-flops) and the clock tree 5.6 mW.
Of 12,813 flip-flops, 5,317 (41.5%) sat behind the fill and array gates,
with 40.1% of the flip-flops' power. The registered enables' duties in the
workload were: ``request_enable`` 0.414 in each slot, ``write_enable``
0.671 and ``read_enable`` 0.569 to 0.588 in each path, ``row_write`` 0.024
for each store group, ``lane_write`` 0.094 and ``last_write`` 0.003.

Changes and gains
-----------------

Each prediction takes a group's base figure and the share of edges that
the new gate removes, from the enable duties above.

.. list-table::
   :header-rows: 1

   * - Change
     - Predicted (mW)
     - Measured (mW)
   * - Volume slot clocks, open with ``request_enable``
     - 7.57 (12.91 x 0.586)
     - 7.53 (``clk`` pins)
   * - Row-buffer write clocks, open with ``write_enable``
     - 1.92 (17.53 x (1 - 0.671 / 0.754))
     - 1.86 (``wclk`` pins)
   * - Row-buffer read clocks, open with a read or a write
     - up to 1.92, the edges with neither
     - 1.02 (``rclk`` pins)
   * - Quiet SRAM inputs
     - 0 in ``power_mw``, which prices no bus input
     - 0 (0.18 at the Liberty's price)
   * - Flip-flop banks behind gates (WTA store, headers, right winners,
       drain stages, slot request and read data, output skid and data)
     - 5.6
     - 5.48 (flip-flops), 1.81 (clock tree)
   * - Power recovery after routing
     - 0.6 (the router's estimate at default activity)
     - 0.06 (see below)
   * - Total
     - about 17
     - 17.70

The read clock saves less than the plan's reviewer expected, because it
carries the write edges as well and row 7 is written (design review L5).
The gated clock tree shrank: 1,853 flip-flops remain on free-running
leaves, against 7,418, and the tree's power fell from 5.57 to 3.85 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Base (mW)
     - Revision (mW)
   * - SRAM models
     - 48.12
     - 37.71
   * - Clock tree
     - 5.57
     - 3.85
   * - Flip-flops
     - 15.09
     - 9.61
   * - Logic
     - 3.22
     - 3.13
   * - Leakage
     - 1.82
     - 1.82
   * - Total with the fixed 38 mW
     - 111.81
     - 94.11

Flip-flops behind a gate rose from 5,317 to 10,887 of 12,818 (84.9%). By
unit the WTA fell from 6.81 to 2.61 mW, the volume from 35.51 to 27.13 mW
and the output stage from 0.34 to 0.03 mW.

Clock tree
----------

The SRAM gates first hung two levels up, as the base's SRAMs, and came 68
and 51 ps after the registers that drive their SRAMs at FF, which took
2,050 hold buffers on the SRAM inputs. The trials that followed, judged on
the flow's extraction with the project's clock-tree check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result at FF
   * - 2
     - Gates ``ICGx4_ASAP7_75t_SL``, trunks and pin buffers SLVT, taps a
       level higher
     - 610 hold buffers at the tree; row buffers 20 ps early, array
       registers late through six trunks on the array root
   * - 3 to 5
     - One trunk a path, row-buffer gates at the array root, leaf window
       17 ps
     - skew 14.7 to 17.3 ps; top-right SRAMs up to 4 ps after the latest
       register, 54 ps of it on a 108 um trunk and the gate
   * - 6
     - Gates driving their SRAMs directly
     - SRAMs up to 21 ps late; taken back
   * - 7 to 9
     - Trunk repeater beyond 80 um; slots tapped by name
     - passed, but a new synthesis moved the tree and left slot 3 12 ps
       late and slots 0 and 1 too early at SS
   * - 10
     - Trunks moved along their branch by arrival; up to three leaf passes
     - passed at every corner and mode

On sign-off's parasitics the revision's tree is within its bounds in both
modes (``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register skew (ps)
     - Bound (ps)
     - Latest register (ps)
     - SRAM pins (ps)
   * - SS
     - 30.8
     - 55
     - 389.0
     - 307.4 to 363.2
   * - TT
     - 19.4
     - 33
     - 287.7
     - 228.0 to 271.9
   * - FF
     - 17.3
     - 19
     - 231.9
     - 182.8 to 225.9

The insertion delay is 389.0 ps at SS against 416.6 ps allowed. The
trunks of slots 0 and 1 moved two levels down; the others stayed where
they started.

Hold buffers by the pins that they pad:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Revision
   * - SRAM inputs
     - 233
     - 490
   * - Scan shift inputs
     - 148
     - 26
   * - Flip-flop data or enables
     - 105
     - 136
   * - Other logic
     - 81
     - 348
   * - All
     - 567
     - 1,000

Power recovery
--------------

``flow/low_power/recover.tcl`` ran on the routed layout. The router's
recovery pass, aimed at the 50 ps floor plus 2 or 10 ps, ended at 49.7 ps
and took every change back; aimed 20 ps over, it kept its changes. With
hold kept only positive, the first recovered layout ended at 0.7 ps at FF,
so the stage keeps 1 ps, takes back what fails and pads the rest::

   Cells changed: 2808 flavour, 857 size, 114 both, 3779 in all
   Changes undone: 5 that failed the checks, 87 of other kinds refused
   Hold buffers at ends that no change answers for: 6
   Held: 686 clock tree, 341 port buffer, 12818 register, 390 scan enable tree, 886 tie

.. list-table::
   :header-rows: 1

   * - Setup slack at SS (ps)
     - Ends before
     - Ends after
   * - under 41.7
     - 0
     - 0
   * - 41.7 to 50
     - 0
     - 0
   * - 50 to 100
     - 0
     - 47
   * - 100 to 200
     - 408
     - 1,430
   * - 200 and more
     - 26,586
     - 25,517

No end is under 41.7 ps (L1), and the worst is 51.1 ps in the stage's
timing, 51.2 ps in sign-off's. The five changes undone were four full
adders and an AOI322 on the path to a top-right row buffer's input, whose
hold fell to 0.7 ps. Hold at FF is 2.2 ps in the stage and 1.6 ps in
sign-off, in both modes. The clock-tree check passed in every mode and
corner afterwards, so no change was taken back for it (L2).

The same layout's final views without the stage
(``build/low_power-norecover``, the final stage run on the routed
database) measured 94.17 mW, so recovery saved 0.06 mW. Leakage in the
standard cells is 0.01 mW of the workload's 1.82 mW at TT, so flavour
swaps save almost nothing there, and the downsized cells sit mostly on
paths that toggle little in the workload. The router's estimate at its
default activity had promised 0.6 mW.

Sign-off
--------

::

   SIGNOFF OPEN sgm_low_power (not signed off): 25 passed; open: power, ir, goals
   figures: setup_slack_ns=0.051152 hold_slack_ns=0.001598 cell_area_um2=7765
            die_area_um2=34864 synth_cells=46382 wire_length_um=3.9323e+05

The open items are the pending rows of design review L6. ``make
power-low-power`` runs the same checks from a copy of the locked limits
that names the run ``test=workload,seed=1``::

   PASS  power        4 of 4 items passed, 171 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_region=256 die_area_um2=34864 power_mw=94.114

The drop is 1.01%. The layout holds 51,388 placed cells at 52.6%
utilization, 0.5% of them SLVT, and routes with no violation. The own
checks passed: the scan shift through all eight chains (longest 1,820
flip-flops), the four-state reset test on the patched RTL, the floorplan
check, ``make lockstep`` (four seeds of 200,000 core cycles; seed 1 took
17,269 beats in, gave 10,557 result beats and made 1,241 register
accesses and 8 resets) and ``make lockstep-fault``, ``make lockstep-long``
(eight seeds of 3,000,000 core cycles, over 130,000 result beats and 120
resets each), and the equivalence of
the placed netlist with the patched RTL. Sign-off's mutant check drew one
mutant of a new gate's enable, a WTA store group's gate held open, which
shifts that group in every cycle and was caught by ``traffic``. Its
survivors were a term of a slot's enable held at 1 and a slot state
assignment, within its bars.

.. image:: pictures/sgm_low_power.png
   :width: 600

Unchecked
---------

- The read clock's gating for reads alone and the writes of row 7 were
  not tried on the layout, because the locked testbench fails them.
- Power is an estimate on the SRAMs' typical-only views and their
  Liberty's energies.
