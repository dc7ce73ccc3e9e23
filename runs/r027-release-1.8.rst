Release 1.8 from a clean checkout
=================================

Run release-1.8: a fresh clone of commit 1edceb1, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then,
once every sign-off had ended, ``make handoff THREADS=8``. Before it, each
new or changed recipe of the two targets had run on the working build:
``d16-ghz``, ``signoff-d16_ghz`` (run d16-ghz-1,
``runs/r026-sgm-d16-ghz.rst``), ``own-checks-d16_ghz``,
``own-checks-d16`` with its lockstep that now names the reference,
``reset-xcheck-d16-fault`` with its verdict line, and ``handoff-d16_ghz``.
CI (``.ci/run``) passed on a clean clone of the release commit in
12 min 37 s with an empty HOME.

``make signoff`` started at 20:24:03 and ended at 23:04:20, 2 hours
40 minutes. It rebuilt synthesis, every layout, the five timing ECOs'
stages, the fix revision's stages and the derivative's flow from the
committed files, and every configuration gave SIGNOFF PASS with
``--release``, the lock and record checks among them. Every own check
passed:

.. code-block:: text

   SIGNOFF PASS sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   own-checks-ghz: passed
   SIGNOFF PASS sgm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.17% of the standard cells changed, under 3.0%
   own-checks-1100: passed
   SIGNOFF PASS sgm_tolerance: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 2.30% of the standard cells changed, under 3.0%
   own-checks-tolerance: passed
   SIGNOFF PASS sgm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks-compact: passed
   SIGNOFF PASS sgm_compact_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4
   mask-layers-fault: passed, the planted square was caught
   own-checks-compact-reset: passed
   SIGNOFF PASS sgm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockstep: passed, 4 runs of 200000 core cycles in step with the base
   own-checks-low-power: passed
   SIGNOFF PASS sgm_low_power_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.02% of the standard cells changed, under 3.0%
   own-checks-low_power_ghz: passed
   SIGNOFF PASS sgm_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockstep: passed, 4 runs of 2000000 core cycles in step with the reference
   hold-buffers: 116 of 43010 standard cells (0.27%)
   own-checks-d16: passed
   SIGNOFF PASS sgm_d16_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.01% of the standard cells changed, under 3.0%
   scan: passed, 8 chains, longest 1642 flops
   clock-tree: passed, every clock within its bounds in every mode and corner
   hold-buffers: 120 of 43014 standard cells (0.28%)
   own-checks-d16_ghz: passed
   clock-tree: passed, every clock within its bounds in every mode and corner

Every report says ``release: true``. The new configuration's report reads
its period goal, the derivative's die-area goal, its frozen items and its
hold in both modes:

.. code-block:: text

   period_core_clk_ns  1 (at most 1)
   die_area_um2/min    23885 (at least 23850)
   die_area_um2/max    23885 (at most 23920)
   frozen              ports, pins, pin_order, outline, clock_tree, logic: 0 changes
   setup/func/SS       0.075905 ns (at least 0), u_path_t.jump_bound[0]$_DFF_P_/QN to u_path_t.path[9][5]$_DFF_P_/D
   hold/func/FF        0.001784 ns (at least 0), cin_data[29] to u_fill.held[29]$_DFFE_PP_/D
   hold/shift/FF       0.001784 ns (at least 0), cin_data[29] to u_fill.held[29]$_DFFE_PP_/D

Layouts
-------

The nine released layouts are those of release 1.7 byte for byte: all 61
files compared (each stage's DEF, the netlists, GDS, SDC, chain lists, and
the ECO SPEFs apart from their ``*DATE`` line; 52 of the eight layouts
released before 1.7 and 9 of the derivative) have the same sha256 as in run
release-1.7. The new revision's DEF, netlist, GDS, SDC and change lists are
those of run d16-ghz-1 byte for byte, and its SPEF apart from its
``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power
     - Drop
     - SLVT
     - Hold buffers
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.84 mW
     - 1.07%
     - 0.8%
     - 567
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.80 mW
     - 1.10%
     - 0.8%
     - 633
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.07 mW
     - 1.16%
     - 0.8%
     - 634
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.87 mW
     - 1.07%
     - 1.2%
     - 625
   * - ``sgm_compact``
     - +145.6 ps
     - +1.7 ps
     - 112.51 mW
     - 1.15%
     - 2.2%
     - 268
   * - ``sgm_compact_reset``
     - +145.6 ps
     - +1.7 ps
     - 112.51 mW
     - 1.15%
     - 2.2%
     - 268
   * - ``sgm_low_power``
     - +111.0 ps
     - +1.8 ps
     - 94.13 mW
     - 1.01%
     - 0.9%
     - 265
   * - ``sgm_low_power_ghz``
     - +69.4 ps
     - +1.7 ps
     - 96.35 mW
     - 1.03%
     - 0.9%
     - 277
   * - ``sgm_d16``
     - +117.5 ps
     - +1.5 ps
     - 74.30 mW
     - 0.81%
     - 0.7%
     - 116
   * - ``sgm_d16_ghz``
     - +75.9 ps
     - +1.8 ps
     - 75.98 mW
     - 0.83%
     - 0.7%
     - 120

Hand-off
--------

``make handoff`` started at 23:04:20, once ``make signoff`` had ended, and
wrote all ten folders one after the other by 00:05:48, in 1 hour
1 minute (release 1.7's nine took 46 minutes; each folder's timing
sessions run one after the other). Each passed its checks: the LEF against
the DEF and every timing model against the netlist, the scan chains traced
through the folder's netlist (eight chains, 11,568 flip-flops in both of
the derivative's folders), and every bounded slack of a fresh timing
session within 3 ps of sign-off. The new folder ``build/handoff/d16_ghz``
holds ``quartzite_sgm_d16.*`` views with ``core_clk`` at 1000 ps and the
ECO scripts and change lists, and its timing check gives, for example:

.. code-block:: text

     func   ss     setup  figure        75.91     75.90   -0.00     75.90   -0.00
     func   ff     hold   figure         1.78      2.92   +1.13      2.92   +1.13
   handoff_timing: passed, every bounded slack within 3 ps of sign-off

The READMEs of the power-up fix and of both revisions of the derivative
state that the resets need no order at power-up, and the others that they
do. ``make handoff-check-faults HANDOFF_FAULT_REVISION=d16_ghz
TOP=quartzite_sgm_d16`` caught all four planted faults in the new folder:

.. code-block:: text

   handoff_check: pin cin_data[0] is in the DEF and not in the LEF
   handoff_check: pin cin_data[0] is on M1 in the LEF and on M5 in the DEF
   handoff_check: quartzite_sgm_d16_ss.lib: port cin_ready of the netlist has no pin
   handoff_check: quartzite_sgm_d16_ss.lib: cin_data is 111 bits [110:0], and 112 bits [111:0] in the netlist
   handoff-check-faults: passed, every fault was caught

The clone was clean at 1edceb1 at the end. The whole run took 3 hours
42 minutes.
