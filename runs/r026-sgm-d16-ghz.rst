1.0 GHz timing ECO of the 16-disparity derivative
=================================================

``make d16-ghz`` runs the base's timing ECO stage, ``eco/timing_eco.tcl``
through ``eco/sgm_d16_ghz.tcl``, on the routed layout of run d16-1 with the
derivative's settings, so that the stage reads the top
``quartzite_sgm_d16`` and the ``fakeram_256x64`` views. It writes
``build/d16_eco``, and ``signoff/sgm_d16_ghz.toml`` signs it off at 1.0 GHz
against the derivative's locked limits. Run d16-ghz-1 (commit 4145036)
is the first and only pass: the stage took 1 min 38 s on eight threads and
the layout signed off at once.

Paths before and after
----------------------

The stage times the derivative's routed database on its own extraction at
1000 ps before it changes anything:

.. code-block:: text

   Timing of the base at 1000 ps:
   worst slack max 75.2
   worst slack min 2.4
   Slack histogram, max paths in func_ss, 0 ends under 50 ps, 0 missed:
   Setup ends under 0 ps in func_ss: 0 in 0 cones, 0 cells on their worst paths
   Slack histogram, min paths in func_ff, 149 ends under 10 ps, 0 missed:
   Slack histogram, min paths in shift_ff, 149 ends under 10 ps, 0 missed:

("the base" in the stage's log is the layout that the stage starts from,
here the derivative's.) Every path met 1.0 GHz before the stage: no setup
end is under 50 ps at SS, so the cone swaps, the flavour swaps and the
sizing and buffering steps found nothing to do (``Setup after 0 cone
swaps: 75.2 ps``), and no cell was resized, swapped or moved. The worst
setup path at SS is the derivative's own, ``u_path_t.jump_bound[0]`` to
``u_path_t.path[9][5]``, 41.6 ps shorter of period.

Hold does not depend on the period. As for ``sgm_ghz`` and
``sgm_low_power_ghz``, the stage pads every end under its 3 ps margin at
FF, for the gap between the flow's extraction and sign-off's. Four ends lay
under it, three of them the fill unit's and the output stage's held
registers that set the derivative's hold margin:

.. code-block:: text

   2.4 u_regs.hold_data[9]$_DFFE_PP_/SI   (from scan_in[7], shift input)
   2.7 u_fill.held[35]$_DFFE_PP_/D
   2.8 u_fill.held[11]$_DFFE_PP_/D
   2.9 u_out.res_valid$_DFFE_PP_/D

The repair put one ``HB1xp67_ASAP7_75t_R`` hold buffer in front of each
(``hold3780`` to ``hold3782`` and ``hold3786``), which slows those four
paths by a few picoseconds and speeds none. Every setup end at SS keeps
more than 50 ps after the stage, so the padded paths keep at least
75.9 ps of setup slack. After the stage, on fresh extraction:

.. code-block:: text

   Timing on extracted wires, func_ss: setup 75.2 ps, hold 22.3 ps
   Timing on extracted wires, func_ff: setup 318.8 ps, hold 3.0 ps
   Timing on extracted wires, shift_ss: setup 4384.0 ps, hold 22.3 ps
   Timing on extracted wires, shift_ff: setup 4550.1 ps, hold 3.0 ps
   Electrical mends: 0 changed cells moved to a faster flavour; no slew or load limit missed

Changed instances
-----------------

.. code-block:: text

   Changed cells: 4 added, 0 removed, 0 resized, 0 swapped, 0 moved
   eco_changes: 43010 standard cells in the base
   eco_changes: passed, 0.01% of the standard cells changed, under 3.0%

Every placed cell of the derivative was locked during the repair, and the
clock tree, its SRAM clock gates and their trunk pads were held, so only
the eight nets that the buffers split were routed again (sign-off's
``nets_rerouted`` = 8). The layout has no antenna or routing violation.
``changes.tsv`` in the hand-off folder lists each buffer with its place.

.. image:: pictures/sgm_d16_ghz_changes.png
   :width: 600

The four added cells (``scripts/layout_picture.py --changes``), on the
derivative's layout: three along the north pin edge beside the fill unit
and the output stage, one at the west edge by the register port.

Hold in both modes and the clock tree
-------------------------------------

Sign-off times hold at FF in both modes at +1.8 ps, on the fill unit's
held registers. The derivative's worst end, ``res_ready`` into
``u_out.res_valid`` at +1.5 ps, is now padded:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative at 1041.6 ps (d16-2)
     - ECO at 1000 ps (d16-ghz-1)
   * - hold/func/FF
     - +1.5 ps, ``res_ready`` to ``u_out.res_valid``
     - +1.8 ps, ``cin_data[29]`` to ``u_fill.held[29]``
   * - hold/shift/FF
     - +1.5 ps, ``res_ready`` to ``u_out.res_valid``
     - +1.8 ps, ``cin_data[29]`` to ``u_fill.held[29]``
   * - hold/func/SS
     - +18.6 ps, ``scan_in[7]`` to ``u_regs.hold_data[9]``
     - +22.2 ps, ``u_wta.right_cost[1][10][0]`` to ``u_path_tl.p2[1][1]``

The project's clock-tree check (``make clock-tree-d16_ghz``) on sign-off's
parasitics passed in both modes at every corner. The tree is the
derivative's; only the insertion bound moves to 40% of 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register skew (ps)
     - Bound (ps)
     - Latest register (ps)
     - Insertion bound (ps)
     - SRAM pins (ps)
   * - SS
     - 30.3
     - 55
     - 320.6
     - 400.0
     - 257.6 to 269.7
   * - TT
     - 20.7
     - 33
     - 238.6
     - 400.0
     - 192.5 to 203.5
   * - FF
     - 16.5
     - 19
     - 193.1
     - 400.0
     - 156.0 to 165.4

The insertion delay, 320.6 ps at SS, is 79.4 ps under the bound, and the
latest SRAM clock pin arrives 50.9 ps before the latest register at SS
and 27.7 ps before it at FF. ``make hold-buffers-d16_ghz`` counts 120 hold
buffers (the derivative's 116 and the four above): 91 on flip-flop data or
enables, 25 on scan shift inputs and 4 on logic.

Sign-off
--------

The first run, ``make signoff-d16_ghz`` (10 min 15 s), passed every item
but the record, since ``runs/signoff.csv`` had no row for the new
configuration yet. ``make signoff-d16_ghz SIGNOFF_FLAGS=--record`` then
wrote the row (8 min 44 s)::

   PASS  frozen       6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   figures: ... cell_area_um2=6701.8 wire_length_um=2.8904e+05 power_mw=75.978
            period_ns=1 setup_slack_ns=0.075905 hold_slack_ns=0.001784 ...
   SIGNOFF PASS sgm_d16_ghz: 29 passed; not applicable: antenna, rebuilt,
            levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative at 1041.6 ps (d16-2)
     - ECO at 1000 ps (d16-ghz-1)
   * - Setup slack, func SS
     - +117.5 ps
     - +75.9 ps
   * - Hold slack, FF, func and shift
     - +1.5 ps, +1.5 ps
     - +1.8 ps, +1.8 ps
   * - Worst slew at SS (limit 320 ps)
     - 314 ps, ``rebuffer3229/A``
     - 314 ps, ``rebuffer3229/A``
   * - Cell area
     - 6,702 um2
     - 6,702 um2
   * - Placed standard cells
     - 43,010
     - 43,014
   * - Static drop
     - 0.81% (5.67 mV on VSS)
     - 0.83% (5.81 mV on VSS)
   * - Workload power, TT
     - 74.30 mW
     - 75.98 mW
   * - Die area goal (23,850 to 23,920 um2)
     - 23,885
     - 23,885

Setup at SS is +75.9 ps against the plan's expected +77 ps: the period is
41.6 ps shorter and the uncertainty 1.25 ps smaller, which from +117.5 ps
gives +77.15 ps; the remaining 1.2 ps is the four buffers' wires and the
fresh extraction. The frozen check found no change of ports, pins, pin
order, outline, clock tree or logic against the derivative's routed DEF.
The locked testbench ran on the synthesized and the ECO netlists in
sign-off's gate-level check, all twelve of the derivative's cases from
three random start states and from all ones, and passed. Mutants: 30 of
30 caught; control mutants 19 of 20 caught and one more proved
equivalent. Control mutant 95, which writes ``FREE``'s code (0) as 0,
survives as in the derivative and the base.

Power against the expected figure
---------------------------------

Sign-off's power check ran the bench's workload run at the revision's
period, ``test=workload,seed=1 +period_ns=1.0``, in ``func`` at TT, with
100% of 170,301 pins annotated: 75.98 mW. The plan expected about 76 mW:
about 42 mW of the derivative's 74.3 mW scales with the clock, and
42 x (1.0416 - 1) = 1.75 mW more gives 76.05 mW. The measured rise is
1.68 mW, within 0.07 mW of that.

Own checks
----------

``make own-checks-d16_ghz`` passed:

- changed cells against the derivative's own 43,010: 4 added, 0.01%,
  under 3%;
- equivalence of the ECO netlist with the derivative's patched RTL on its
  synthesis stages (``EQUIVALENT``, 11 SRAMs compared at their pins);
- the scan shift through all eight chains of the ECO netlist (11,568
  flip-flops, longest 1,642), against the derivative's chain list;
- the SLVT share, 0.7%, and the floorplan, region and chain check with the
  derivative's settings and regions;
- the clock-tree check and the hold-buffer count above.

Hand-off
--------

``make handoff-d16_ghz`` wrote ``build/handoff/d16_ghz`` under the top
``quartzite_sgm_d16``, with the ECO scripts and change lists, in
4 min 25 s: ``quartzite_sgm_d16.{gds,lef,v,def,spef}`` (``MACRO
quartzite_sgm_d16``, ``SIZE 212.652 BY 112.32``), Liberty at SS, TT and
FF, both modes' constraints with ``core_clk`` at 1000 ps, the derivative's
scan chains and the sign-off results. Its checks passed: the LEF against
the DEF and each model against the netlist, eight chains of 11,568
flip-flops traced through the folder's netlist, and every bounded slack of
a fresh timing session within 3 ps of sign-off, for example:

.. code-block:: text

     func   ss     setup  figure        75.91     75.90   -0.00     75.90   -0.00
     func   ff     hold   figure         1.78      2.92   +1.13      2.92   +1.13
     shift  ss     hold   figure        22.15     22.15   +0.00     27.43   +5.28
   handoff_timing: passed, every bounded slack within 3 ps of sign-off

The folder's README states that the resets need no order at power-up.
