1.1 GHz revision: timing ECO at 909.1 ps
========================================

Run eco1100-1, commit bb5f388: the ECO stage ``eco/sgm_1100.tcl`` on the
routed database of the 960 MHz base (the layout of run closure-1, rebuilt
unchanged), and the whole sign-off of the three revisions made with
``--record``. The revision ``sgm_1100`` runs ``core_clk`` at 909.1 ps in the
functional mode, with the base's placement, pins, grid and clock tree.

The base at 909.1 ps
--------------------

Before any repair the ECO stage timed the routed base at 909.1 ps on the
flow's timer with sign-off's extraction (the two read the same SPEF since
run closure-1). 15 ends miss setup at SS, by 26.0 ps at worst, with a total
of -107.8 ps; hold at FF is +2.1 ps and is the same as at 1041.6 ps, since
no hold check depends on the period. Setup ends at SS in bins of 10 ps:

.. code-block:: text

   Slack histogram, max paths in func_ss, 507 ends under 50 ps, 15 missed:
        -30 to    -20 ps       1
        -20 to    -10 ps       3
        -10 to      0 ps      11
          0 to     10 ps      40
         10 to     20 ps      70
         20 to     30 ps     109

The missing ends fall into eight cones. A cone is named by the registers at
both ends of an end's worst path, with the bit indices taken out
(``reports/sgm_1100_setup_cones_before.rpt``):

.. code-block:: text

   cone                                           ends   worst (ps)  cells on the worst paths
   u_path_tl.jump_bound[] -> u_path_tl.path[][]      3      -26.0      33
   u_path_t.jump_bound[] -> u_path_t.path[][]        5      -14.8      55
   u_fill.c_present[] -> u_fill.m_candidate[]        1      -13.8      17
   u_path_lr.jump_bound[] -> u_path_lr.path[][]      1      -11.5      17
   u_path_tr.jump_bound[] -> u_path_tr.path[][]      2       -4.2      34
   u_path_t.above[][] -> u_path_t.neighbour[][]      1       -2.0      15
   u_path_tl.above[][] -> u_path_tl.neighbour[][]    1       -0.9      16
   u_wta.read_pixels[][] -> u_wta.output_beat[]      1       -0.9      19

Eleven of the 15 ends are stage 2 of the path units' four-stage loop: from
the jump bound (the previous minimum plus P2), through each lane's compare
with its best neighbour and the sum of cost, neighbour and minimum, to
``path[][]``. Two more end on stage 1's neighbour registers. No port end
misses: the streams' budgets at 40% of the shorter period still leave
+140 ps on the worst output (``cin_ready``).

The 15 worst paths hold 206 cells, 24 of them registers, so a path-by-path
repair would touch up to 182 gates. The worst path of each unit runs through
one inverter that drives 24 loads (the jump bound to every lane's compare)
and a chain of five full adders, and the ends of one unit share most of
it. The expectation before the run was therefore a few dozen flavour swaps
on the shared cells, no resizing, and about as many hold buffers as the
1.0 GHz revision needed (66), since hold does not depend on the period.

Repair
------

The stage, ``eco/timing_eco.tcl``, is the one that makes the 1.0 GHz
revision, which rebuilt with it byte for byte (same DEF and netlist as run
eco-2). It repairs in the order that changes the fewest cells and leaves
placement alone, every step aiming at +5 ps in SS (the flow read setup
1.7 ps lower than sign-off on the same layout, run closure-1):

1. Cone swaps. Each round scores every cell on the worst path to each end
   under the aim by its delay there, weighted by how far that end lies
   under the aim (at most 30 ps), and swaps the best cell to the next faster
   flavour of the same footprint (RVT to LVT, LVT to SLVT). Registers and
   the clock tree keep their cells.
2. The router's path-by-path flavour swaps, where ends still miss.
3. Resizing, then buffering and cloning, where ends still miss zero.
4. Hold repair in FF to the 3 ps margin that closure derived, with every
   placed cell locked.

Only steps 1 and 4 had work to do. The 24 cone swaps, in order, with the
worst setup slack in SS after each:

.. code-block:: text

   Cone swap 1: u_path_t._05149_ INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_L, on 34 paths under 5.0 ps; setup now -26.0 ps
   Cone swap 2: u_path_t._07546_ FAx1_ASAP7_75t_R to FAx1_ASAP7_75t_L, on 32 paths under 5.0 ps; setup now -26.0 ps
   Cone swap 3: u_path_tl._05526_ FAx1_ASAP7_75t_R to FAx1_ASAP7_75t_L, on 27 paths under 5.0 ps; setup now -13.8 ps
   Cone swap 4: u_fill._5724_ AND4x1_ASAP7_75t_R to AND4x1_ASAP7_75t_L, on 26 paths under 5.0 ps; setup now -11.5 ps
   Cone swap 6: u_path_lr._5846_ FAx1_ASAP7_75t_R to FAx1_ASAP7_75t_L, on 21 paths under 5.0 ps; setup now -7.0 ps
   Cone swap 9: rebuffer1414 INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, on 18 paths under 5.0 ps; setup now -4.8 ps
   Cone swap 11: u_path_tr._05364_ AOI322xp5_ASAP7_75t_R to AOI322xp5_ASAP7_75t_L, on 16 paths under 5.0 ps; setup now -1.1 ps
   Cone swap 15: u_wta._16759_ AO332x1_ASAP7_75t_R to AO332x1_ASAP7_75t_L, on 9 paths under 5.0 ps; setup now 1.3 ps
   Cone swap 20: u_path_tl._06155_ AOI21xp5_ASAP7_75t_L to AOI21xp5_ASAP7_75t_SL, on 5 paths under 5.0 ps; setup now 4.4 ps
   Cone swap 24: u_path_t._05978_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, on 1 paths under 5.0 ps; setup now 5.5 ps
   Setup after 24 cone swaps: 5.5 ps in func_ss

(ten of the 24 lines; the stage's log has them all.) The 24 swaps changed 23
cells, since one inverter went from RVT to LVT and then to SLVT; 21 ended
in LVT and 2 in SLVT. A trial in a scratch session of the router's own
path-by-path flavour repair (``repair_timing -sequence vt_swap``) from the
same database reached the same +5.5 ps with 50 swapped cells, so the cone
order halved the change. The path-by-path swaps, the resizing and the
buffering found nothing left to do.

Hold repair then padded the ends under 3 ps in FF with 67 hold buffers,
one more than the 1.0 GHz revision, and the stage placed them, routed their
134 nets and refilled the rows (sign-off's frozen check counts 140 nets
with new wires against the base):

.. code-block:: text

   Changed cells: 67 added, 0 removed, 0 resized, 23 swapped, 0 moved; listed in build/eco-1100/sgm_1100_changes.txt
   Timing on extracted wires, func_ss: setup 5.5 ps, hold 13.7 ps
   Timing on extracted wires, func_ff: setup 270.9 ps, hold 3.0 ps
   eco_changes: passed, 0.17% of the standard cells changed, under 3.0%

One round closed the revision, so no second round was run.

.. image:: pictures/sgm_1100_changes.png
   :width: 640

The changed cells of the 1.1 GHz layout (``scripts/layout_picture.py
--changes`` on its DEF and change list): hold buffers in red, beside the
volume SRAMs west and the row buffers east, and swapped cells in blue, in
the path units and the winner-take-all unit. ``pictures/sgm_1100.png`` is
the routed layout, which looks as the base's does.

Sign-off
--------

The stage's layout was signed off as it stood, with ``--record``, after the
base and the 1.0 GHz revision, which gave the figures of runs closure-1 and
eco-2 again: their rows of ``runs/signoff.csv`` did not change. The whole
``make signoff`` took 56 minutes on eight threads. Lines of the sign-off
log of ``sgm_1100`` and of the own checks:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 183 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  frozen       6 of 6 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 452 s
   PASS  ir           2 of 2 items passed, 779 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=121.88 period_ns=0.9091 setup_slack_ns=0.00561 hold_slack_ns=0.002447 ...
   SIGNOFF PASS sgm_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco_changes: passed, 0.17% of the standard cells changed, under 3.0%
   equivalence: build/eco-1100/sgm_1100.v against the RTL, equivalent
   scan: passed, 8 chains, longest 1820 flops
   vt: passed, SLVT 0.8% within 35%
   floorplan check passed
   own-checks-1100: passed
   clock-tree: passed, every clock within its bounds in every mode and corner

Sign-off's equivalence proved all 179 outputs, 12,814 register next states
and 2,009 SRAM inputs equal to the synthesized netlist, and the project's
own run proved the ECO netlist equal to the RTL. The frozen check found no
change to ports, pins, pin order, outline, clock tree or registers. The
clock tree gives the base's figures: 22.4, 18.9 and 18.3 ps of register
skew at SS, TT and FF, and a latest arrival of 355.3 ps at SS, under the
1.1 GHz insertion bound of 363.6 ps (40% of the period) by 8.3 ps.

Five worst setup ends at SS in ``func``, and five worst hold ends at FF
(``$_DFF_P_`` left off):

.. code-block:: text

   setup   +5.6  u_path_tl.neighbour[7][2]/D   from u_path_tl.p1[3][1]/QN
           +6.3  u_path_tl.neighbour[7][1]/D   from u_path_tl.p1[3][1]/QN
           +7.6  u_path_t.path[22][4]/D        from u_path_t.jump_bound[1]/QN
           +8.2  u_path_lr.path[2][4]/D        from u_path_lr.jump_bound[5]/QN
           +8.9  u_path_tl.path[14][4]/D       from u_path_tl.jump_bound[2]/QN
   hold    +2.4  u_path_tl.g_bank[1] wdata_in[37]  from u_path_tl.path[16][5]/QN
           +2.5  u_path_tr.g_bank[1] wdata_in[63]  from u_path_tr.path[21][1]/QN
           +2.7  u_path_t.g_bank[2] wdata_in[14]   from u_path_t.path[23][4]/QN
           +2.9  u_path_tl.g_bank[1] wdata_in[23]  from u_path_tl.path[14][3]/QN
           +2.9  u_path_tr.g_bank[0] wdata_in[44]  from u_path_tr.path[7][2]/QN

The worst setup end is now a neighbour register of the recursion, which the
ECO left at +6 ps in the flow, and the recursion's own ends follow within
3 ps: the swaps lifted the cones as a whole rather than their worst paths
alone. The worst hold ends are SRAM inputs padded to the ECO's margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 909.1 ps, before the ECO
     - sgm_1100 (eco1100-1)
   * - Setup slack, func SS
     - -26.0 ps (flow, sign-off's extraction)
     - +5.6 ps
   * - Ends missing setup, func SS
     - 15 (total -107.8 ps)
     - 0
   * - Hold slack, FF
     - +1.4 ps (sign-off, closure-1)
     - +2.4 ps
   * - Cells added
     - 
     - 67 hold buffers
   * - Cells swapped to a faster flavour
     - 
     - 23 (21 LVT, 2 SLVT)
   * - Cells resized, moved or removed
     - 
     - 0
   * - Changed cells against the base
     - 
     - 90 of 52,729, 0.17% (limit 3%)
   * - SLVT share
     - 0.8%
     - 0.8%
   * - Power on the workload, TT
     - 111.8 mW at 1041.6 ps (closure-1)
     - 121.9 mW at 909.1 ps
   * - Static drop, worst rail
     - 1.07% (closure-1)
     - 1.16% (8.1 mV, VSS)

The workload runs the bench's core clock at the period it is given, and the
bench steps time in whole picoseconds, so its half period of 454.55 ps runs
as 455 ps: sign-off's power check reads a core clock of 0.91 ns against the
0.9091 ns it signs off, which it accepts. The power figure is therefore
0.1% low. The bench is part of the locked files and was not changed.

Hand-off
--------

``make handoff`` then wrote the three folders in 21 minutes. The 1.1 GHz
folder, ``build/handoff/1100``, holds 24 files: the views and constraints
as the other two, with ``core_clk`` at 909.1 ps in its functional
constraints, and under ``eco/`` its script, the shared ECO steps and both
change lists.

.. code-block:: text

   handoff_check: passed, the LEF agrees with the DEF and every model with the netlist
   handoff_chains: passed, 8 chains of 12813 flops as listed
   handoff_timing: core_clk at 909.1 ps in func, as signed off
   handoff_timing: passed, every bounded slack within 3 ps of sign-off
   handoff: 1100 written to build/handoff/1100

A fresh OpenSTA session with the folder's files against sign-off, worst
slack in ps in the functional mode (sign-off / fresh):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - 5.61 / 5.61
     - 16.03 / 16.03
   * - TT
     - 201.55 / 203.40
     - 7.42 / 7.42
   * - FF
     - 272.06 / 273.44
     - 2.45 / 2.45
