Release 1.9 on the repaired layouts
===================================

Run release-1.9 signs off the ten configurations of run repair-1
(``runs/r028-rtl-repair.rst``) with ``--release``. It ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` at commit df53477 in the checkout that
built the layouts, beside the folder of locked limits, with a clean working
tree apart from the records that were being written. The layouts, ECOs and
patched sources were the build's own, made by the make targets from the
committed files: ``make`` found every stage's inputs unchanged and only ran
the sign-off and the own checks. Unlike releases 1.7 and 1.8, this run did
not start from an empty build folder, so no byte-for-byte rebuild is
claimed.

Before it, a recording run of the checks that give the record's figures
(bench, placement, constraints, exceptions, slack, power, size and routing)
wrote each configuration's row in ``runs/signoff.csv`` (commit df53477),
since every layout had changed. Sign-off refuses ``--record`` together with
``--release``, so the release run compares its figures with those rows.

``make signoff`` started at 09:22:06 and stopped at 12:28:25, after
3 hours 6 minutes, in the derivative's own clock tree check. Nine
configurations had passed sign-off by then, each with its own checks but
the derivative's:

.. code-block:: text

   SIGNOFF PASS sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.08% of the standard cells changed, under 3.0%
   own-checks-ghz: passed
   SIGNOFF PASS sgm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   own-checks-1100: passed
   SIGNOFF PASS sgm_tolerance: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 1.87% of the standard cells changed, under 3.0%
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
   eco_changes: passed, 0.04% of the standard cells changed, under 3.0%
   own-checks-low_power_ghz: passed
   SIGNOFF PASS sgm_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockstep: passed, 4 runs of 2000000 core cycles in step with the reference
   clock-tree: FAILED in 2 of 6 sessions

``make signoff-d16_ghz SIGNOFF_FLAGS=--release`` then signed the tenth
configuration off on its own, from 12:33 to 12:50:

.. code-block:: text

   SIGNOFF PASS sgm_d16_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks were not run, apart from the SLVT share (1.8%). Its change
count in the table is the ECO stage's list, 15 added cells, since the own
check that counts changes did not run.

Every report says ``release: true``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Power
     - Drop
     - SLVT
   * - ``sgm``
     - +108.3 ps
     - +1.8 ps
     - 112.12 mW
     - 1.06%
     - 1.0%
   * - ``sgm_ghz``
     - +66.7 ps
     - +2.4 ps
     - 115.09 mW
     - 1.09%
     - 1.0%
   * - ``sgm_1100``
     - +6.3 ps
     - +2.4 ps
     - 122.31 mW
     - 1.16%
     - 1.0%
   * - ``sgm_tolerance``
     - +0.8 ps
     - +2.4 ps
     - 112.15 mW
     - 1.06%
     - 1.5%
   * - ``sgm_compact``
     - +153.2 ps
     - +1.7 ps
     - 112.54 mW
     - 1.15%
     - 2.7%
   * - ``sgm_compact_reset``
     - +153.2 ps
     - +1.7 ps
     - 112.54 mW
     - 1.15%
     - 2.7%
   * - ``sgm_low_power``
     - +140.7 ps
     - +1.6 ps
     - 94.08 mW
     - 1.01%
     - 2.5%
   * - ``sgm_low_power_ghz``
     - +111.4 ps
     - +3.0 ps
     - 96.30 mW
     - 1.03%
     - 2.5%
   * - ``sgm_d16``
     - +171.4 ps
     - +0.7 ps
     - 74.45 mW
     - 0.81%
     - 1.8%
   * - ``sgm_d16_ghz``
     - +129.8 ps
     - +2.1 ps
     - 76.13 mW
     - 0.83%
     - 1.8%

Setup at SS moves by a few picoseconds against release 1.8 in most
configurations, as new layouts do. It falls from +34.7 to +0.8 ps in the
tolerance revision: on the new base its logic stage left the cones at
-722 ps before the timing stage, against about -150 ps in release 1.8,
and the timing stage stops at its 5 ps aim before routing, which took
4.8 ps of it. Hold at FF is +0.7 ps in the derivative, from a volume
slot's request register into its SRAM's address pin (an estimate, on the
SRAM's typical-only view), where release 1.8 had +1.5 ps.

The project's clock tree check fails on most of the rebuilt layouts. It
ran for the derivative inside its own checks, and for the other layouts,
which ``make signoff`` would have measured after the derivative's, in
``make clock-tree`` at the same commit once the run had stopped:

.. code-block:: text

   clock-tree: base func FF: core_clk skew, max 236.1 of 416.6 ps, register skew 28.5 of 19.0 ps
   clock-tree: base func FF: core_clk latest register u_fill.held[19]$_DFFE_PP_/CLK (register, 236.1 ps, from clkbuf_leaf_0__1973_ BUFx12_ASAP7_75t_L, behind u_gate_fill.u_cell)
   clock-tree: 1100 func SS: core_clk insertion, max 378.8 of 363.6 ps, register skew 36.6 of 55.0 ps
   clock-tree: tolerance func FF: core_clk skew, max 236.1 of 416.6 ps, register skew 27.6 of 19.0 ps
   clock-tree: low_power func FF: core_clk skew, max 222.3 of 416.6 ps, register skew 25.7 of 19.0 ps
   clock-tree: low_power_ghz func FF: core_clk skew, max 222.3 of 400.0 ps, register skew 25.7 of 19.0 ps
   clock-tree: d16 func FF: core_clk skew, max 208.8 of 416.6 ps, register skew 21.3 of 19.0 ps
   clock-tree: FAILED in 14 of 48 sessions

The base, its 1.0 GHz and 1.1 GHz revisions (same tree), the tolerance
revision, both low-power revisions and the derivative miss the 19 ps
register skew bound at FF, and the 1.1 GHz revision also misses its
363.6 ps insertion bound at SS. The compact derivative and its power-up fix
pass at 17.6 ps. In the base family the fill unit's gated leaves come last
(``u_fill.held[19]`` at FF, ``u_fill.c_cost[1][2]`` at SS), 19 ps after
the mean; in the low-power revisions a volume slot's request register
behind its SRAM's request gate; in the derivative a row-buffer path
register behind the array gate. The repaired netlists changed what the tree
builder clusters, and the cause in the tree stage is not found yet. The
hold buffer count, which ``make signoff`` reports after the clock tree
check, was not reported.

The layout picture is ``runs/pictures/release-1.9-sgm.png``.

Hand-off
--------

``make handoff`` was not run for this release, for lack of time in the
session after the sign-off, so no hand-off folder has been written or
checked on the rebuilt layouts.

CI
--

``.ci/run`` passed on a clean clone of e78890c in 17 min 16 s with an empty
HOME, while the recording runs shared the machine. The commits after it
change only the record of figures, the documents and the run records.
