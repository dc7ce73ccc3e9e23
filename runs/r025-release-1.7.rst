Release 1.7 from a clean checkout
=================================

Run release-1.7: a fresh clone of commit d79db26, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then,
once every sign-off had ended, ``make handoff THREADS=8``. Before it, each
new or changed recipe of the two targets had run on the working build:
``signoff-d16`` with ``--release`` (run d16-2), ``own-checks-d16``,
``lockstep-d16``, ``reset-xcheck-d16-fault`` and ``handoff-d16``. CI
(``.ci/run``) had passed on a clean clone of aa263a7, whose files the
release commit shares but for documents and records, in 12 min 4 s with an
empty HOME.

``make signoff`` started at 15:57:42 and ended at 18:33:28, 2 hours
36 minutes. It rebuilt synthesis, every layout, the four timing ECOs'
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
   lockstep: passed, 4 runs of 2000000 core cycles in step with the base
   hold-buffers: 116 of 43010 standard cells (0.27%)
   own-checks-d16: passed
   clock-tree: passed, every clock within its bounds in every mode and corner

(At d79db26 the derivative's lockstep printed its reference as ``the
base``; from commit 8ca309e on it names it the reference, ``in step with
the reference``.) Every
report says ``release: true``. The derivative's report reads its die-area
goal and its hold in both modes:

.. code-block:: text

   die_area_um2/min  23885 (at least 23850)
   die_area_um2/max  23885 (at most 23920)
   hold/func/FF      0.001512 ns (at least 0), res_ready to u_out.res_valid$_DFFE_PP_/D
   hold/shift/FF     0.001512 ns (at least 0), res_ready to u_out.res_valid$_DFFE_PP_/D

Layouts
-------

The eight released layouts are those of release 1.6 byte for byte: all 52
files compared (each stage's DEF, the netlists, GDS, SDC, chain lists, and
the ECO SPEFs apart from their ``*DATE`` line) have the same sha256 as in
run release-1.6. The derivative's floorplan, placement, clock-tree and
final DEF, its netlists, GDS, SDC and chain list are those of run d16-1.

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

Hand-off
--------

``make handoff`` started at 18:33:28, once ``make signoff`` had ended, and
wrote all nine folders one after the other by 19:19:11, in 46 minutes.
Each passed its checks: the LEF against the DEF and every timing model
against the netlist, the scan chains traced through the folder's netlist
(eight chains, 11,568 flip-flops in the derivative's folder), and every
bounded slack of a fresh timing session within 3 ps of sign-off. The
derivative's folder holds ``quartzite_sgm_d16.*`` views, and the other
eight keep the name ``quartzite_sgm``. The READMEs of the power-up fix and
the derivative state that the resets need no order at power-up, and the
others that they do. ``make handoff-check-faults
HANDOFF_FAULT_REVISION=d16 TOP=quartzite_sgm_d16`` caught all four planted
faults in the derivative's folder:

.. code-block:: text

   handoff_check: pin cin_data[0] is in the DEF and not in the LEF
   handoff_check: pin cin_data[0] is on M1 in the LEF and on M5 in the DEF
   handoff_check: quartzite_sgm_d16_ss.lib: port cin_ready of the netlist has no pin
   handoff_check: quartzite_sgm_d16_ss.lib: cin_data is 111 bits [110:0], and 112 bits [111:0] in the netlist
   handoff-check-faults: passed, every fault was caught

The clone was clean at d79db26 at the end. The whole run took 3 hours
21 minutes.
