Release 1.6 from a clean checkout
=================================

Run release-1.6: a fresh clone of commit b19d013, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then,
once every sign-off had ended, ``make handoff THREADS=8``. Before it, each
new or changed recipe of the two targets had run on the working build:
``signoff-low-power`` with ``--release``, ``low-power-ghz``,
``signoff-low_power_ghz``, ``own-checks-low-power``,
``own-checks-low_power_ghz``, ``clock-tree`` and ``hold-buffers`` with
eight configurations, and ``handoff-low_power`` and
``handoff-low_power_ghz``.

``make signoff`` rebuilt synthesis, every layout, the four timing ECOs'
stages and the fix revision's stages from the committed files in 140
minutes, and every configuration gave SIGNOFF PASS with ``--release``, the
lock and record checks among them, and every own check passed:

.. code-block:: text

   SIGNOFF PASS sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   own-checks-ghz: passed
   SIGNOFF PASS sgm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks-1100: passed
   SIGNOFF PASS sgm_tolerance: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks-tolerance: passed
   SIGNOFF PASS sgm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks-compact: passed
   SIGNOFF PASS sgm_compact_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4
   mask-layers-fault: passed, the planted square was caught
   own-checks-compact-reset: passed
   SIGNOFF PASS sgm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks-low-power: passed
   SIGNOFF PASS sgm_low_power_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks-low_power_ghz: passed
   clock-tree: passed, every clock within its bounds in every mode and corner

Every report says ``release: true``. The low-power revision's sign-off now
includes its power, drop and power goal on the locked limits, with no
pending row (design review L6).

Every layout is the one that the working build made, byte for byte (DEF,
GDS, netlist and, for the layouts, the chain list): the base's and its
three ECOs' those of release 1.5, the derivative's and the fix revision's
those of compact-s13 and reset-1, the low-power revision's that of run
low-power-2 and its 1.0 GHz revision's that of run low-power-ghz-2.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power
     - Drop
     - Hold buffers
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.84 mW
     - 1.07%
     - 567
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.80 mW
     - 1.10%
     - 633
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.07 mW
     - 1.16%
     - 634
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.87 mW
     - 1.07%
     - 625
   * - ``sgm_compact``
     - +145.6 ps
     - +1.7 ps
     - 112.51 mW
     - 1.15%
     - 268
   * - ``sgm_compact_reset``
     - +145.6 ps
     - +1.7 ps
     - 112.51 mW
     - 1.15%
     - 268
   * - ``sgm_low_power``
     - +111.0 ps
     - +1.8 ps
     - 94.13 mW
     - 1.01%
     - 265
   * - ``sgm_low_power_ghz``
     - +69.4 ps
     - +1.7 ps
     - 96.35 mW
     - 1.03%
     - 277

``make handoff`` started at 12:18, once ``make signoff`` had ended, and
wrote all eight folders one after the other in 46 minutes. Each passed its
checks: the LEF against the DEF and every timing model against the
netlist, the scan chains traced through the folder's netlist (eight
chains, 12,818 flip-flops in both low-power folders), and every bounded
slack of a fresh timing session within 3 ps of sign-off. Each README states
that its revision needs the power-up order of the resets, but the power-up
fix's. ``make handoff-check-faults HANDOFF_FAULT_REVISION=low_power_ghz``
caught all four planted faults (a pin dropped from the LEF, a pin moved to
another layer, a Liberty pin renamed, a bus narrowed) in the new folder. The clone was clean at b19d013 at the end.

CI (``.ci/run``) passed on a clean clone of b19d013 in 557 s with an empty
HOME. The commits after b19d013 change only records and documents.

