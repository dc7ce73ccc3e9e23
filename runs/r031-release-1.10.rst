Release 1.10 from a clean checkout
==================================

Run release-1.10 signs off the ten configurations of run clock-tree-1
(``runs/r030-clock-tree.rst``) with ``--release`` and writes their hand-off
folders. It cloned commit 0bbbc58 beside the folder of locked limits into a
fresh checkout with an empty build folder, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` there, then ``make handoff``. Every layout, ECO and
patched source was built again from the committed files.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` started at 15:26:24
and ended at 18:06:06 with exit status 0, after 2 hours 40 minutes. Every
configuration's report says ``release: true``. The lines that each step
printed as its verdict:

.. code-block:: text

   SIGNOFF PASS sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.14% of the standard cells changed, under 3.0%
   own-checks-ghz: passed
   SIGNOFF PASS sgm_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.20% of the standard cells changed, under 3.0%
   own-checks-1100: passed
   SIGNOFF PASS sgm_tolerance: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 1.93% of the standard cells changed, under 3.0%
   own-checks-tolerance: passed
   SIGNOFF PASS sgm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks-compact: passed
   SIGNOFF PASS sgm_compact_reset: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.00% of the standard cells changed, under 3.0%
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4
   mask-layers-fault: passed, the planted square was caught
   own-checks-compact-reset: passed
   SIGNOFF PASS sgm_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockstep: passed, 4 runs of 200000 core cycles in step with the base
   own-checks-low-power: passed
   SIGNOFF PASS sgm_low_power_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.11% of the standard cells changed, under 3.0%
   own-checks-low_power_ghz: passed
   SIGNOFF PASS sgm_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockstep: passed, 4 runs of 2000000 core cycles in step with the reference
   clock-tree: passed, every clock within its bounds in every mode and corner
   hold-buffers: 228 of 43299 standard cells (0.53%)
   own-checks-d16: passed
   SIGNOFF PASS sgm_d16_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_changes: passed, 0.03% of the standard cells changed, under 3.0%
   clock-tree: passed, every clock within its bounds in every mode and corner
   hold-buffers: 240 of 43311 standard cells (0.55%)
   own-checks-d16_ghz: passed
   clock-tree: passed, every clock within its bounds in every mode and corner
   hold-buffers: 1099 of 53003 standard cells (2.07%)
   hold-buffers: 1171 of 53075 standard cells (2.21%)
   hold-buffers: 1171 of 53075 standard cells (2.21%)
   hold-buffers: 1164 of 53163 standard cells (2.19%)
   hold-buffers: 483 of 51378 standard cells (0.94%)
   hold-buffers: 856 of 53438 standard cells (1.60%)
   hold-buffers: 856 of 53438 standard cells (1.60%)
   hold-buffers: 428 of 51323 standard cells (0.83%)

The clock tree check passed in every configuration, mode and corner, on
sign-off's parasitics: the derivative's pair inside their own checks, and
the other eight at the end of the run. Its figures equal those of run
clock-tree-1, since the layouts are the same files (see Rebuild).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Drop
     - SLVT
   * - ``sgm``
     - +96.3
     - +0.3
     - 112.38
     - 1.06%
     - 1.4%
   * - ``sgm_ghz``
     - +54.4
     - +1.4
     - 115.37
     - 1.09%
     - 1.4%
   * - ``sgm_1100``
     - +5.3
     - +2.3
     - 122.62
     - 1.16%
     - 1.5%
   * - ``sgm_tolerance``
     - +2.6
     - +1.4
     - 112.41
     - 1.06%
     - 1.9%
   * - ``sgm_compact``
     - +149.5
     - +1.4
     - 112.76
     - 1.15%
     - 3.0%
   * - ``sgm_compact_reset``
     - +149.5
     - +1.4
     - 112.76
     - 1.15%
     - 3.0%
   * - ``sgm_low_power``
     - +145.8
     - +1.2
     - 94.27
     - 1.01%
     - 2.8%
   * - ``sgm_low_power_ghz``
     - +117.9
     - +2.2
     - 96.49
     - 1.03%
     - 2.8%
   * - ``sgm_d16``
     - +163.7
     - +1.3
     - 74.56
     - 0.81%
     - 2.3%
   * - ``sgm_d16_ghz``
     - +122.1
     - +2.5
     - 76.24
     - 0.83%
     - 2.3%

Hold at FF in the base is +0.3 ps, the thinnest margin of the release.


Hand-off
--------

``make -j4 handoff THREADS=4`` ran in the same checkout from 18:18:03 to
18:31:50 (13 minutes 47 seconds) and ended with exit status 2. Eight
folders were written under ``build/handoff``, each with its views checked
against the DEF and netlist, its chains traced and every bounded slack
within 3 ps of sign-off:

.. code-block:: text

   handoff: ghz written to build/handoff/ghz
   handoff: 1100 written to build/handoff/1100
   handoff: base written to build/handoff/base
   handoff: tolerance written to build/handoff/tolerance
   handoff: compact written to build/handoff/compact
   handoff: compact_reset written to build/handoff/compact_reset
   handoff: low_power_ghz written to build/handoff/low_power_ghz
   handoff: low_power written to build/handoff/low_power

The derivative and its 1.0 GHz revision failed the timing comparison, and
their folders were left unwritten:

.. code-block:: text

   handoff_timing: func ss hold figure: 4.48 ps with the signoff Liberty, 7.98 ps in sign-off
   handoff_timing: func ss hold port: 130.02 ps with the signoff Liberty, 126.52 ps in sign-off
   handoff_timing: FAILED, 9 differences over 3 ps or failed sessions

The worst hold at SS runs from ``scan_in[6]`` into
``u_fill.c_disparity[6][3]``. Its input delay counts from the port
budgets' reference register, at 300.5 ps of clock latency in the hand-off
session. The hand-off constraints are written from all three corners at
once, so the reference is the register nearest the mean arrival at every
corner, while sign-off, one corner a session, takes the one nearest the
mean at SS. With the derivative's evened tree spreading its registers over
40 ps at SS, the two lie 3.50 ps apart, and every port path and the
register figure it sets move by that much. The low-power revision, at
39.1 ps, stayed within the bound. Both misses stand in
``signoff/pending``; mending them means constraints written a corner at a
time, or a reference that both agree on.


.. figure:: pictures/clock-tree-1-sgm.png
   :width: 480

   The routed base of this run, the same file as run clock-tree-1's (see
   Rebuild).

Rebuild
-------

The working checkout of run clock-tree-1 had built the same commit's
layouts before. The final DEF, netlist and GDS of all ten configurations,
30 files, have the same sha256 in both build folders, so the figures that
run clock-tree-1 recorded in ``runs/signoff.csv`` are those of these
layouts, and the recording check passed in each sign-off.

