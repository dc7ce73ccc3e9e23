Release 1.0 from a clean checkout
=================================

Run release-1: a fresh clone of commit 73dccc0, with an empty build folder,
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make
handoff THREADS=8``. The first took 36 minutes (synthesis, the layout to
GDS, both sign-offs with ``--release``, the ECO and every own check), the
second 11, in all 2,838 s on eight threads.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgm_ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own-checks: passed
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   equivalence: build/eco/ghz.v against the RTL, equivalent
   own-checks-ghz: passed
   clock-tree: passed, every clock within its bounds in every mode and corner
   handoff: base written to build/handoff/base
   handoff: ghz written to build/handoff/ghz

The lock check had nothing to compare in the clone, which lies outside the
working folder that holds the locked limits. In the project's own checkout
it passed in the runs closure-1 and eco-2. report.json gives ``release:
true`` and the verdict PASS for both revisions.

The rebuilt layouts equal those of closure-1 and eco-2: the final DEF is the
same file, and every figure of report.json is the same but the bench's
simulation time. The record check compared 16 figures with
``runs/signoff.csv`` and passed.

Hand-off
--------

The base folder's manifest lists 20 files and the 1.0 GHz folder's 23 (with
the ECO script and its change lists). Each manifest names commit 73dccc0, a clean working tree
and the sign-off run. The hand-off's own checks:

.. code-block:: text

   handoff_check: quartzite_sgm.lef against quartzite_sgm.def: 260.334 by 133.92 um, 359 pins in the LEF, 359 in the DEF
   handoff_check: quartzite_sgm_ss.lib against quartzite_sgm.v: 20 pins and buses, 20 ports of 357 bits
   handoff_check: passed, the LEF agrees with the DEF and every model with the netlist
   handoff_timing: core_clk at 1000 ps in func, as signed off
   handoff_timing: passed, every bounded slack within 3 ps of sign-off

``make handoff-check-faults`` on the 1.0 GHz folder planted four faults in
copies of its views, and each failed for its own reason:

.. code-block:: text

   handoff_check: pin cin_data[0] is in the DEF and not in the LEF
   handoff_check: pin cin_data[0] is on M1 in the LEF and on M5 in the DEF
   handoff_check: quartzite_sgm_ss.lib: port cin_ready of the netlist has no pin
   handoff_check: quartzite_sgm_ss.lib: cin_data is 111 bits [110:0], and 112 bits [111:0] in the netlist
   handoff-check-faults: passed, every fault was caught

A fresh OpenSTA session, given the kit's Liberty and a folder's netlist,
SPEF and constraints alone, against sign-off (ps, worst slack, sign-off
first):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 960 MHz setup
     - 960 MHz hold
     - 1.0 GHz setup
     - 1.0 GHz hold
   * - func SS
     - 113.13 / 113.13
     - 15.75 / 15.75
     - 71.51 / 71.51
     - 16.03 / 16.03
   * - func FF
     - 351.36 / 352.94
     - 1.45 / 1.45
     - 326.54 / 327.98
     - 2.03 / 2.03
   * - shift FF
     - 4573.38 / 4572.41
     - 1.45 / 1.69
     - 4573.52 / 4572.40
     - 2.03 / 3.04

With the kit's files every worst slack lies within 2.2 ps of sign-off's.
The target holds the 3 ps bound on every figure and every port and register
item in a session with the Liberty that sign-off reads, and passed. With the
kit's SEQ files unchanged, the shift mode leaves the registers behind the
two clock gates untimed, so its register items read up to 18 ps apart, as
the folders' README says.

CI (``.ci/run``) passed on a clean clone of the same commit in about nine
minutes.
