Release 1.3 from a clean checkout
=================================

Run release-1.3: a fresh clone of commit d159635, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8``. The clone stayed at d159635 from the start of
the run to its end. The commits after d159635 change records and
documents, and two comment lines of ``flow/compact/settings.tcl``, which
gave the number of clock leaves as 155 (294 leaves clock registers) and the
19.8 ps spread as the base's recipe alone (it was with the lone register
folded); the derivative rebuilt from the corrected file to the same DEF,
GDS, netlist and database. ``make signoff`` took 87 minutes (5,219 s):
synthesis, the base's layout to GDS, the two timing ECOs, the patched copy,
its synthesis and the functional ECO, the compact derivative's layout to
GDS, the five sign-offs with ``--release`` and every own check.
``make handoff`` took 29 minutes (1,716 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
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
   clock-tree: passed, every clock within its bounds in every mode and corner

Each of the five runs passed the lock check beside the present set of
locked limits, which holds the compact derivative's limits file (3 items
for the base and the derivative, 2 for each ECO revision), and compared its 16 figures with
``runs/signoff.csv``. Each report.json gives ``release: true`` and the
verdict PASS.

Every layout is the one that an earlier run built. The base's final DEF and
GDS, the 1.0 GHz and 1.1 GHz DEF and GDS, and the check-tolerance
revision's patched netlist, changed cones, logic stage database, DEF, GDS
and netlist are the files of run release-1.2, byte for byte. The compact
derivative's DEF, GDS, netlist, scan chain list and region plan are the
files of run compact-r3. The figures:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power
     - Drop
     - Mutants, all and control
     - Hold buffers
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.8 mW
     - 1.07%
     - 100%, 95%
     - 567
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.8 mW
     - 1.10%
     - 100%, 95%
     - 633
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.1 mW
     - 1.16%
     - 100%, 95%
     - 634
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.9 mW
     - 1.07%
     - 100%, 95%
     - 625
   * - ``sgm_compact``
     - +89.2 ps
     - +0.2 ps
     - 111.9 mW
     - 1.15%
     - 100%, 95%
     - 1,171

Power and drop are estimates from the SRAMs' typical-only views. Coverage
is 100% of lines and branches in every run.

Hand-off
--------

``make handoff`` wrote the five folders under ``build/handoff``, the
compact derivative's among them. In each, the LEF agrees with the DEF and
every Liberty model with the netlist, the eight chains trace through the
folder's netlist as listed, and a fresh timing session on the folder's own
files gives every bounded slack within 3 ps of sign-off:

.. code-block:: text

   handoff: compact written to build/handoff/compact
   handoff_check: quartzite_sgm.lef against quartzite_sgm.def: 233.334 by 120.96 um, 359 pins in the LEF, 359 in the DEF
   handoff_chains: passed, 8 chains of 12813 flops as listed
   handoff_timing: passed, every bounded slack within 3 ps of sign-off

``make handoff-check-faults HANDOFF_FAULT_REVISION=compact`` planted the
four view faults in copies of the derivative's folder, and each was caught.

CI
--

``.ci/run`` passed with an empty HOME on clean clones of b4140ab, the first
commit with the derivative's flow, in 7 minutes, and of ea5135a, which
holds this release's records, in 7 minutes. It runs the derivative's
region fault, its flow through placement, its early sign-off and its
floorplan check beside the base's.

