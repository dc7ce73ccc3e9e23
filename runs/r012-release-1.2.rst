Release 1.2 from a clean checkout
=================================

Run release-1.2: a fresh clone of commit fc4b7fd, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8``. While the base was being signed off, the clone
was moved on to commit b444790, which changes only records and documents
(``runs/signoff.csv`` among them), before any stage of the check-tolerance
revision ran. ``make signoff`` took 75 minutes (4,499 s): synthesis, the
layout to GDS, the two timing ECOs, the patched copy, its synthesis and the
functional ECO, the four sign-offs with ``--release`` and every own check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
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
   clock-tree: passed, every clock within its bounds in every mode and corner

Each of the four runs passed the lock check and compared its 16 figures
with ``runs/signoff.csv``, and each report.json gives ``release: true``
and the verdict PASS. The check-tolerance revision's record check is the
first that compares its figures, which run tolerance-1 recorded.

Every layout is the one the project's own checkout built: the final DEF
and GDS of the base, the 1.0 GHz and 1.1 GHz DEF and GDS, and the
check-tolerance revision's patched netlist, changed cones, logic stage
database, DEF, GDS and netlist are the same files, byte for byte. The
figures:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, SS
     - Hold, FF
     - Power
     - Drop
     - Mutants, all and control
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.8 mW
     - 1.07%
     - 100%, 95%
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.8 mW
     - 1.10%
     - 100%, 95%
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.1 mW
     - 1.16%
     - 100%, 95%
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.9 mW
     - 1.07%
     - 100%, 95%

The power of the 1.1 GHz revision is 122.07 mW here against the 121.97 mW
of run tolerance-1, because the testbench's power-up now waits for the
register reset, which shifts the workload's activity a little. Power and
drop are estimates from the SRAMs' typical-only views. Coverage is 100% of
lines and branches in every run, and the one surviving control mutant is
the released slot's value stuck at 0 in each.

The clock tree check gives the same tree for the three revisions of the
base's layout (22.4 ps of skew at SS, 18.3 ps at FF, latest arrival
355.3 ps at SS), and for the check-tolerance revision 22.3 and 18.6 ps and
355.9 ps, within the bounds of 55 and 19 ps and 416.6 ps. ``make
hold-buffers`` counts 567, 633, 634 and 625 hold buffers.

Hand-off
--------

``make handoff`` then took 25 minutes (1,509 s) and wrote the four folders.
Each manifest names commit b444790, a clean working tree and its sign-off
run. The base folder lists 24 files, the 1.0 GHz and 1.1 GHz folders 28
each, and the check-tolerance folder 33, with the two patches, the logic
stage, the revision's timing script, the shared timing steps, the changed
cones, the logic stage's record and both change lists, and its own chain
list of 12,815 flops. The hand-off's own checks of the check-tolerance
folder:

.. code-block:: text

   handoff_check: passed, the LEF agrees with the DEF and every model with the netlist
   handoff_chains: passed, 8 chains of 12815 flops as listed
   handoff_timing: core_clk at 1041.6 ps in func, as signed off
   handoff_timing: passed, every bounded slack within 3 ps of sign-off
   handoff: tolerance written to build/handoff/tolerance

The other three folders passed the same checks. ``make
handoff-check-faults HANDOFF_FAULT_REVISION=tolerance`` planted its four
faults in copies of the check-tolerance folder's views, and each failed for
its own reason:

.. code-block:: text

   handoff_check: pin cin_data[0] is in the DEF and not in the LEF
   handoff_check: pin cin_data[0] is on M1 in the LEF and on M5 in the DEF
   handoff_check: quartzite_sgm_ss.lib: port cin_ready of the netlist has no pin
   handoff_check: quartzite_sgm_ss.lib: cin_data is 111 bits [110:0], and 112 bits [111:0] in the netlist
   handoff-check-faults: passed, every fault was caught

CI (``.ci/run``) passed on a clean clone of fc4b7fd with an empty
``HOME`` in 5 minutes 35 seconds, the revision's bench among its steps.

Not run
-------

The release run ran every check that ``make signoff`` and ``make handoff``
hold. The revision's cases at 32 disparities were not run, as the
revision is built at 24.
