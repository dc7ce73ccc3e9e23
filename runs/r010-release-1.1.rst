Release 1.1 from a clean checkout
=================================

Run release-1.1: a fresh clone of commit a786ae9, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8``. The first took 67 minutes (synthesis, the
layout to GDS, both ECOs, the three sign-offs with ``--release`` and every
own check), the second 21, in all 5,301 s on eight threads.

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
   clock-tree: passed, every clock within its bounds in every mode and corner

The lock check, which had nothing to compare in the clone of run release-1,
compared the locked files in each of the three runs and passed. Each
report.json gives ``release: true`` and the verdict PASS, and each record
check compared 16 figures with ``runs/signoff.csv`` and passed. The project's
own equivalence runs proved both ECO netlists equal to the RTL.

The rebuilt layouts equal those of runs closure-1, eco-2 and eco1100-1: the
final DEF and GDS of the base, the 1.0 GHz DEF and the 1.1 GHz DEF and GDS
are the same files, and the worst slacks and power are the same:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, SS
     - Hold, FF
     - Power
   * - ``sgm``
     - +113.1 ps
     - +1.4 ps
     - 111.8 mW
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.8 mW
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 121.9 mW

Hand-off
--------

The base folder's manifest lists 20 files, and the 1.0 GHz and 1.1 GHz
folders' 24 each (with the ECO scripts, the shared ECO steps and the change
lists). Each manifest names commit a786ae9, a clean working tree and its
sign-off run. The hand-off's own checks of the 1.1 GHz folder:

.. code-block:: text

   handoff_check: passed, the LEF agrees with the DEF and every model with the netlist
   handoff_chains: passed, 8 chains of 12813 flops as listed
   handoff_timing: core_clk at 909.1 ps in func, as signed off
   handoff_timing: passed, every bounded slack within 3 ps of sign-off
   handoff: 1100 written to build/handoff/1100

The base and 1.0 GHz folders passed the same checks, at 1041.6 and 1000 ps.
Their timing tables, and the 1.1 GHz one given in ``r009-sgm-1100.rst``,
are the same as those of the project's checkout. ``make
handoff-check-faults HANDOFF_FAULT_REVISION=1100`` then planted its four
faults in copies of the 1.1 GHz folder's views, and each failed for its own
reason:

.. code-block:: text

   handoff_check: pin cin_data[0] is in the DEF and not in the LEF
   handoff_check: pin cin_data[0] is on M1 in the LEF and on M5 in the DEF
   handoff_check: quartzite_sgm_ss.lib: port cin_ready of the netlist has no pin
   handoff_check: quartzite_sgm_ss.lib: cin_data is 111 bits [110:0], and 112 bits [111:0] in the netlist
   handoff-check-faults: passed, every fault was caught
