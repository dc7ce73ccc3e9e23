Release 1.11 from a clean checkout
==================================

Run release-1.11 signs off the ten configurations with ``--release`` and
writes all ten hand-off folders with the constraints written one corner a
session. It cloned commit e6ad95c beside the folder of locked limits into
a fresh checkout with an empty build folder, and ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` there, then ``make -j3 handoff
THREADS=4``. Every layout, ECO and patched source was built again from the
committed files. Since release 1.10 (commit 0bbbc58) only the hand-off's
scripts, the documents, the records and ``signoff/pending`` changed.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` started at 19:42:16
and ended at 22:12:11 with exit status 0, after 2 hours 30 minutes. Every
configuration's report says ``release: true``. The lines that each step
printed as its verdict, the same lines as in run release-1.10:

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

Every figure of the ten reports equals run release-1.10's but the
simulator's run time, so the README's table and ``runs/signoff.csv`` hold
for this run too, and the recording check passed in each sign-off.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Drop
   * - ``sgm``
     - +96.3
     - +0.3
     - 112.38
     - 1.06%
   * - ``sgm_ghz``
     - +54.4
     - +1.4
     - 115.37
     - 1.09%
   * - ``sgm_1100``
     - +5.3
     - +2.3
     - 122.62
     - 1.16%
   * - ``sgm_tolerance``
     - +2.6
     - +1.4
     - 112.41
     - 1.06%
   * - ``sgm_compact``
     - +149.5
     - +1.4
     - 112.76
     - 1.15%
   * - ``sgm_compact_reset``
     - +149.5
     - +1.4
     - 112.76
     - 1.15%
   * - ``sgm_low_power``
     - +145.8
     - +1.2
     - 94.27
     - 1.01%
   * - ``sgm_low_power_ghz``
     - +117.9
     - +2.2
     - 96.49
     - 1.03%
   * - ``sgm_d16``
     - +163.7
     - +1.3
     - 74.56
     - 0.81%
   * - ``sgm_d16_ghz``
     - +122.1
     - +2.5
     - 76.24
     - 0.83%

Rebuild
-------

The final DEF, netlist and GDS of all ten configurations, 30 files, have
the same sha256 as those of run release-1.10's build folder. The ECO logs
give the same figures too: at 1000 ps the base met setup by 54.0 ps on the
flow's timing and took 72 hold buffers at 65 ends; at 909.1 ps it missed
at 54 ends by 36.9 ps at worst and took 36 flavour swaps (25 to LVT, 11 to
SLVT) and 72 hold buffers; the low-power revision took 55 hold buffers at
50 ends, and the derivative 12 at 12.

.. figure:: pictures/clock-tree-1-sgm.png
   :width: 480

   The routed base of this run, the same file as run clock-tree-1's (see
   Rebuild).

Hand-off
--------

``make -j3 handoff THREADS=4`` ran in the same checkout from 22:19:35 to
22:38:09 (18 minutes 34 seconds) and ended with exit status 0. Each folder
now holds the constraints of the functional and shift modes at SS, TT and
FF, each written in a session that loaded that corner alone, and each
passed its view, chain and timing checks:

.. code-block:: text

   handoff: 1100 written to build/handoff/1100
   handoff: ghz written to build/handoff/ghz
   handoff: base written to build/handoff/base
   handoff: compact written to build/handoff/compact
   handoff: compact_reset written to build/handoff/compact_reset
   handoff: tolerance written to build/handoff/tolerance
   handoff: d16 written to build/handoff/d16
   handoff: low_power written to build/handoff/low_power
   handoff: low_power_ghz written to build/handoff/low_power_ghz
   handoff: d16_ghz written to build/handoff/d16_ghz

The largest difference between a folder's fresh timing session and
sign-off, over every mode, corner, check and kind of end:

.. list-table::
   :header-rows: 1

   * - Folder
     - Largest difference (ps)
     - Where
   * - ``base``
     - 0.16
     - func, FF, hold, port
   * - ``ghz``
     - 0.18
     - shift, SS, setup, register
   * - ``1100``
     - 1.26
     - func, SS, hold, port
   * - ``tolerance``
     - 0.11
     - func, SS, hold, port
   * - ``compact``
     - 0.90
     - func, TT, hold, port
   * - ``compact_reset``
     - 0.71
     - func, TT, setup
   * - ``low_power``
     - 2.22
     - func, FF, setup
   * - ``low_power_ghz``
     - 1.62
     - func, TT, hold, port
   * - ``d16``
     - 0.20
     - func, TT, hold
   * - ``d16_ghz``
     - 0.29
     - func, FF, setup

The derivative's worst hold at SS, from ``scan_in[6]`` into
``u_fill.c_disparity[6][3]``, is now +8.04 ps in its folder against
sign-off's +7.98 ps, where release 1.10's three-corner constraints gave
+4.48 ps.

Where a difference remains, the hand-off session and sign-off took
different reference registers. In the low-power revision at FF the
hand-off's constraints count ``core_clk``'s budgets from
``u_volume.cost_register[75]``, and sign-off from a register of
``u_path_t``; OpenSTA, given the same netlist and parasitics, takes a third,
in ``u_wta``. Several registers lie that near the mean arrival, and the
timers' small differences in clock arrival decide among them. Each
reference lies close to the mean, and the check bounds what is left.

The check tells the two kinds of constraints apart
--------------------------------------------------

On the build of run release-1.10, the derivative's functional and shift
constraints were written again with release 1.10's hand-off script, all
three corners loaded, and put in place of each corner's file in a copy of
its new folder. The hand-off timing check of commit 297b0a6, the same as
this run's, failed on that copy as release 1.10's did:

.. code-block:: text

   handoff_timing: func ss hold figure: 4.48 ps with the signoff Liberty, 7.98 ps in sign-off
   handoff_timing: func ss hold port: 130.02 ps with the signoff Liberty, 126.52 ps in sign-off
   handoff_timing: FAILED, 9 differences over 3 ps or failed sessions

On the same build, the folders written one corner a session passed with
the figures of the table above.
