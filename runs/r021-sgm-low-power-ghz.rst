1.0 GHz timing ECO of the low-power revision
============================================

``make low-power-ghz`` runs the base's timing ECO stage,
``eco/timing_eco.tcl`` through ``eco/sgm_low_power_ghz.tcl``, on the routed
layout of run low-power-2 with the revision's settings, and
``signoff/sgm_low_power_ghz.toml`` signs it off at 1.0 GHz against the
low-power revision's locked limits.

Run low-power-ghz-1 (commit 2d42244) made the layout below and failed
sign-off on one item::

   FAIL  electrical   11 of 13 items passed, 149 s
           fail slew/func/SS: 1 pins over; worst hold5466/Y 0.3325 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold5466/Y 0.3325 ns (at most 0.32)
   SIGNOFF FAIL sgm_low_power_ghz (not signed off): 28 passed; failed: electrical

``hold5466``, an ``HB1xp67_ASAP7_75t_R`` that the hold repair had left
beside the logic that drives it, at (218.5, 91.4) um, reached the top-right
row buffer's ``wdata_in[4]`` at (249.8, 81.5) um over 41 um of wire. The
stage's own extraction read the same 332 ps. The stage had checked no slew
or load after routing. It now does (commit 94b441f): the driver of each pin
that misses a slew or load limit on the routed wires, where the ECO added
or changed it, goes to the next faster flavour of its footprint, which
keeps its place and wires, and a limit still missed, or hold broken by the
swaps, stops the stage. The base's 1.0 GHz, 1.1 GHz and tolerance ECOs,
run again with the new stage, wrote the same DEF, netlist and GDS (the
SPEF differs only in its date line). Run low-power-ghz-2 is the result::

   Electrical mend, round 1: hold5466 HB1xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_L, for hold5466/Y
   Electrical mends: 1 changed cells moved to a faster flavour; no slew or load limit missed

Paths before and after
----------------------

The stage times the revision's routed database on its own extraction at
1000 ps before it changes anything:

.. code-block:: text

   Timing of the base at 1000 ps:
   worst slack max 68.7
   worst slack min 2.2
   Slack histogram, max paths in func_ss, 0 ends under 50 ps, 0 missed:
   Setup ends under 0 ps in func_ss: 0 in 0 cones, 0 cells on their worst paths
   Slack histogram, min paths in func_ff, 222 ends under 10 ps, 0 missed:
   Slack histogram, min paths in shift_ff, 222 ends under 10 ps, 0 missed:

Every path met 1.0 GHz before the stage: no setup end is under 50 ps at
SS, and no hold end misses. The cone swaps, the flavour swaps and the
sizing and buffering steps therefore found nothing to do (``Setup after
0 cone swaps: 68.7 ps``). Hold does not depend on the period; the stage
pads, as for ``sgm_ghz``, every end under its 3 ps margin at FF, for the
gap between the flow's extraction and sign-off's. Eleven ends lay under it,
eight of them write-data and address inputs of the top-right path's row
buffers, whose trunk has no level left above it (run low-power-2):

.. code-block:: text

   2.2 u_wta.tags[5][17]$_DFF_P_/SI
   2.3 u_path_tr.g_bank[2].u_sram.u_macro/wdata_in[4]
   2.4 u_path_tr.g_bank[0].u_sram.u_macro/wdata_in[10]
   2.4 u_path_tr.g_bank[1].u_sram.u_macro/raddr_in[1]
   2.5 u_path_tr.g_bank[0].u_sram.u_macro/wdata_in[38]
   2.5 u_path_tr.g_bank[2].u_sram.u_macro/wdata_in[7]
   2.6 u_path_tr.g_bank[1].u_sram.u_macro/wdata_in[59]
   2.7 u_path_tr.g_bank[1].u_sram.u_macro/wdata_in[35]
   2.8 u_path_tr.g_bank[1].u_sram.u_macro/wdata_in[28]
   2.9 u_volume.g_slot[0].u_sram.u_macro/wd_in[35]
   2.9 u_wta.read_pixels[2][5]$_DFF_P_/SI

After the stage, on fresh extraction:

.. code-block:: text

   Timing on extracted wires, func_ss: setup 68.7 ps, hold 23.2 ps
   Timing on extracted wires, func_ff: setup 305.0 ps, hold 2.4 ps
   Timing on extracted wires, shift_ss: setup 4401.5 ps, hold 23.2 ps
   Timing on extracted wires, shift_ff: setup 4536.2 ps, hold 2.4 ps
   Slack histogram, min paths in func_ff, 209 ends under 10 ps, 0 missed:

Changed instances
-----------------

.. code-block:: text

   Changed cells: 12 added, 0 removed, 0 resized, 0 swapped, 0 moved
   eco_changes: 50855 standard cells in the base
   eco_changes: passed, 0.02% of the standard cells changed, under 3.0%

The twelve are ``HB1xp67`` hold buffers, all RVT but ``hold5466``, which
the mend made LVT, nine of them in one row beside the top-right path's
row buffers; ``changes.tsv`` in the
hand-off folder lists each with its place. Every placed cell of the
revision was locked during the repair, and the clock tree, its SRAM clock
gates and their trunk pads were held, so only the nets that the buffers
split were routed again. The layout has no antenna or routing violation.

The project's clock-tree check on sign-off's parasitics (``make
clock-tree``, all eight configurations) passed; the revision's tree is the
low-power revision's, with the 1.0 GHz insertion bound:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register skew (ps)
     - Bound (ps)
     - Latest register (ps)
     - Insertion bound (ps)
     - SRAM pins (ps)
   * - SS
     - 33.1
     - 55
     - 389.4
     - 400.0
     - 308.0 to 361.7
   * - TT
     - 20.1
     - 33
     - 287.2
     - 400.0
     - 229.0 to 270.7
   * - FF
     - 15.7
     - 19
     - 230.3
     - 400.0
     - 183.9 to 219.3

The insertion delay, 389.4 ps at SS, is 10.6 ps under 40% of the 1.0 ns
period. Hold passed in both modes in the stage (2.4 ps at FF) and in
sign-off (below).

Sign-off
--------

``signoff run signoff/sgm_low_power_ghz.toml --record``::

   PASS  frozen       6 of 6 items passed, 242 s
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed, 0 s
   figures: cell_area_um2=7741.6 wire_length_um=3.8863e+05 power_mw=96.354
            period_ns=1 setup_slack_ns=0.069393 hold_slack_ns=0.001692
   SIGNOFF PASS sgm_low_power_ghz: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power revision at 1041.6 ps (low-power-2)
     - ECO at 1000 ps (low-power-ghz-2)
   * - Setup slack, func SS
     - +111.0 ps
     - +69.4 ps
   * - Hold slack, FF, func and shift
     - +1.8 ps, +1.8 ps
     - +1.7 ps, +1.7 ps
   * - Hold slack, SS
     - +17.1 ps
     - +23.2 ps
   * - Worst slew at SS (limit 320 ps)
     - 286 ps
     - 314 ps, ``hold5469``
   * - Cell area
     - 7,741 um2
     - 7,742 um2
   * - Placed standard cells
     - 50,855
     - 50,867
   * - Hold buffers
     - 265
     - 277
   * - Static drop
     - 1.01%
     - 1.03% (7.24 mV on VSS)
   * - Workload power, TT
     - 94.13 mW
     - 96.35 mW

The frozen check found no change of ports, pins, pin order, outline, clock
tree or logic against the low-power revision's routed DEF. The worst setup
path at SS is the same as the revision's, ``u_path_tr.jump_bound[4]`` to
``u_path_tr.path[20][4]``, 41.6 ps shorter of period. Mutants: 29 of 30
caught. Another of the new hold buffers, ``hold5469``, is 6 ps under the
slew limit at SS.

Power against the expected figure
---------------------------------

Sign-off's power check ran the bench's workload run at the revision's
period, ``test=workload,seed=1 +period_ns=1.0``, in ``func`` at TT, with
100% of 200,556 pins annotated: 96.35 mW against the 100.0 mW goal. The
plan expected about 96.4 mW: 54.3 mW of the revision's 94.11 mW scales with
the clock, and 54.3 x (1.0416 - 1) = 2.26 mW more gives 96.37 mW. The
measured rise from the revision's 94.13 mW is 2.23 mW, within 0.03 mW of
that.

Own checks
----------

``make own-checks-low_power_ghz`` passed:

- changed cells against the revision's own 50,855: 12 added, 0.02%, under
  3%;
- equivalence of the ECO netlist with the revision's patched RTL on its
  synthesis stages (``EQUIVALENT``, 14 SRAMs compared at their pins);
- the scan shift through all eight chains of the ECO netlist (longest
  1,820), against the revision's chain list;
- the SLVT share, 0.9%, and the floorplan check with the revision's
  settings and regions.

The locked testbench ran on the ECO netlist in sign-off's gate-level
check, from three random start states and from all ones, and passed.

.. image:: pictures/sgm_low_power_ghz_changes.png
   :width: 600

The added cells (``scripts/layout_picture.py --changes``), on the
revision's layout.
