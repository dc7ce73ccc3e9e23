Release 1.4 from a clean checkout
=================================

Run release-1.4: a fresh clone of commit af564e0, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then the
hand-off. The clone stayed at af564e0 from the start of the run to its end.
The commits after af564e0 change only records, documents and the tools
notes. ``make signoff`` took 102 minutes (6,111 s): synthesis, the base's layout to
GDS, the two timing ECOs, the check-tolerance revision, the compact
derivative's layout to GDS, the power-up fix revision, the six sign-offs
with ``--release`` and every own check.

To land within the session, the hand-off folders of the base and the three
ECO revisions of the base were written while the sign-off of the derivative
and the fix revision still ran, with ``make handoff-base handoff-ghz
handoff-1100 handoff-tolerance``, and those of the derivative and the fix
revision after it, with ``make handoff-compact handoff-compact_reset``.
The four early folders therefore hold each revision's own checks without
the clock-tree log, which ``make signoff`` copies in at its end; the
clock-tree check of all six passed in the same run (below).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s      (sgm, sgm_compact; 2 of 2 for each ECO revision)
   PASS  record       16 of 16 items passed, 0 s    (every configuration)
   SIGNOFF PASS sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   own-checks-ghz: passed
   SIGNOFF PASS sgm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.17% of the standard cells changed, under 3.0%
   own-checks-1100: passed
   revision cases: 34 lines changed as expected, 0 changed otherwise
   SIGNOFF PASS sgm_tolerance: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 2.30% of the standard cells changed, under 3.0%
   own-checks-tolerance: passed
   SIGNOFF PASS sgm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks-compact: passed
   revision cases: 28 lines changed as expected, 0 changed otherwise
   SIGNOFF PASS sgm_compact_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.00% of the standard cells changed, under 3.0%
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4
   mask-layers-fault: passed, the planted square was caught
   own-checks-compact-reset: passed
   clock-tree: passed, every clock within its bounds in every mode and corner
   hold-buffers: 567, 633, 634, 625, 268 and 268 (base, 1.0 GHz, 1.1 GHz, tolerance, compact, fix)

Each of the six runs passed the lock check beside the present set of
locked limits and compared its 16 figures with ``runs/signoff.csv``. Each
report.json gives ``release: true`` and the verdict PASS.

Every layout is the one that an earlier run built. The base's final DEF,
GDS, netlist and chain list, the 1.0 GHz and 1.1 GHz DEF, and the
check-tolerance revision's DEF and GDS are the files of run release-1.3,
byte for byte. The compact derivative's DEF, GDS, netlist, chain list and
region plan are the files of run compact-s13, and the fix revision's DEF,
GDS and netlist those of run reset-1.

The figures of the six configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power
     - Hold buffers
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.8 mW
     - 567
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.8 mW
     - 633
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.1 mW
     - 634
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.9 mW
     - 625
   * - ``sgm_compact``
     - +145.6 ps
     - +1.7 ps
     - 112.5 mW
     - 268
   * - ``sgm_compact_reset``
     - +145.6 ps
     - +1.7 ps
     - 112.5 mW
     - 268

The hand-off took 22 minutes for the four folders of the base and its
ECOs and 5 minutes for the other two, side by side. All six folders were
written and passed their checks (views, chains, timing within 3 ps of
sign-off). ``build/handoff/compact_reset/eco`` holds the patches, the
spare patch, the three ECO scripts, the splice script, the changed cones,
the spares used with their leaves, the changed nets and the mask layer
table. ``make handoff-check-faults HANDOFF_FAULT_REVISION=compact_reset``
caught all four planted faults in that folder.

CI (``.ci/run``) passed on clean clones of af564e0 and of 8446bcf, the
commit that recorded this run, with an empty HOME, in about 7 minutes
each.
