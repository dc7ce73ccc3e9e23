Release 1.5 from a clean checkout
=================================

Run release-1.5: a fresh clone of commit 43e51dc, placed beside the folder
of locked limits as the project's own checkout is, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It rebuilt
synthesis, every layout and the two ECO netlists' stages from the
committed files, and passed the sign-off of the six earlier configurations
with ``--release``, the lock and record checks among them, and their own
checks, in 107 minutes. The base's workload power was measured again in
that run: 111.84 mW.

The run then stopped at the low-power revision's sign-off, before it
started: the recipe's note that it signs the revision off without
``--release`` while its pending rows stand held a comma, which split
make's condition and left the shell an unterminated quote. Commit 7c0741e
changes only that line. The clone was moved to it with ``git pull``, which
rebuilt nothing, because the layouts' stamps hold no part of the Makefile,
and the rest of ``make signoff`` ran from there: ``make signoff-low-power
SIGNOFF_FLAGS=--release``, the revision's own checks, the clock-tree check
of all seven configurations and the hold buffers, then ``make handoff``
once every sign-off had ended. The release therefore comes from two
commits that differ in one recipe line, and not from one commit as
planned.

.. code-block:: text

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
   SIGNOFF PASS sgm_compact_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4
   mask-layers-fault: passed, the planted square was caught
   own-checks-compact-reset: passed
   signoff-low-power: 3 pending rows in signoff/pending and --release refuses them. Signed off without it.
   SIGNOFF OPEN sgm_low_power (not signed off): 26 passed; open: power, ir, goals
   own-checks-low-power: passed
   clock-tree: passed, every clock within its bounds in every mode and corner

The six earlier runs give ``release: true`` and the verdict PASS. The
low-power revision's run passed the lock and record checks and every
check but the three that its pending rows hold open (design review L6);
with ``--release`` it cannot pass while they stand, so it ran without it.

Every layout is the one that an earlier run built, byte for byte: the
base's and its ECOs' DEF, GDS and netlists those of release 1.4, the
derivative's and the fix revision's those of compact-s13 and reset-1, and
the low-power revision's DEF, GDS, netlist and chain list those of run
low-power-1.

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
     - 111.8 mW
     - 1.07%
     - 567
   * - ``sgm_ghz``
     - +71.5 ps
     - +2.0 ps
     - 114.8 mW
     - 1.10%
     - 633
   * - ``sgm_1100``
     - +5.6 ps
     - +2.4 ps
     - 122.1 mW
     - 1.16%
     - 634
   * - ``sgm_tolerance``
     - +34.7 ps
     - +2.2 ps
     - 111.9 mW
     - 1.07%
     - 625
   * - ``sgm_compact``
     - +145.6 ps
     - +1.7 ps
     - 112.5 mW
     - 1.15%
     - 268
   * - ``sgm_compact_reset``
     - +145.6 ps
     - +1.7 ps
     - 112.5 mW
     - 1.15%
     - 268
   * - ``sgm_low_power``
     - +51.2 ps
     - +1.6 ps
     - 94.1 mW (stand-in)
     - 1.01% (stand-in)
     - 1,000

``make power-low-power`` ran in the clone after the sign-offs, beside the
hand-off: sign-off's bench, placement, power, drop and goal checks from a
copy of the locked limits that names the power run in full.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  power        4 of 4 items passed, 178 s
   PASS  ir           2 of 2 items passed, 340 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_region=256 die_area_um2=34864 core_area_um2=33179 cell_area_um2=7765 power_mw=94.114

The revision's workload power is 94.11 mW, as in run low-power-1, and its
drop 1.01%; the base's, measured again in this run, 111.84 mW.

Before that, a first try ran the target's commands as ``make -n`` printed
them. They held the recipes of every stage behind the target as well,
because ``make -n`` cannot tell which content stamps would change. It was
stopped after it had written the revision's patched copy of the sources
again and synthesized it again; the netlist came out the same bytes as the
one that the sign-off read (sha256 987cd9a9...), and no layout stage ran.

``make handoff`` started at 07:31, after the last sign-off had ended, and
wrote all seven folders one after the other in 40 minutes, each with its
own checks and the clock-tree log, and each passed its checks (views,
chains, timing within 3 ps of sign-off). The low-power folder comes from an
OPEN sign-off, which the hand-off takes because its open checks are exactly
those of the pending rows, and its README lists the rows and states that
the revision needs the power-up order of the resets. ``make
handoff-check-faults HANDOFF_FAULT_REVISION=low_power`` caught all four
planted faults in that folder. The clone was clean at 7c0741e at the end.

CI (``.ci/run``) passed on clean clones of 43e51dc (562 s) and of 7c0741e
(582 s), with an empty HOME. The commits after 7c0741e change only records
and documents.
