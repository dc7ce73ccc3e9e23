Runs
====

Every layout run that decided something is listed here, failed ones too.
WNS, TNS and hold are at the slow corner (SS) in the functional mode, in ps,
with scan flip-flops, OCV derates and uncertainty in. Before the clock tree
the clocks are ideal. Overflow is the global router's count of gcell edges
short of tracks. Area is the standard-cell area, taps excluded, and cells
are placed standard cells, taps and macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - place-d32
     - 0dcd59a
     - placement
     - +42.8
     - 0
     - +33.4
     - 0
     - not routed
     - 8,554
     - 56,342
     - `r001-size <r001-size.rst>`__
   * - place-gates
     - c7dffcb
     - placement
     - +42.8
     - 0
     - +33.4
     - 0
     - not routed
     - 8,554
     - 56,342
     - `r002-placement-gates <r002-placement-gates.rst>`__
   * - place-d24
     - c8f8951
     - placement
     - +41.3
     - 0
     - +33.0
     - 0
     - not routed
     - 7,831
     - 51,249
     - `r001-size <r001-size.rst>`__
   * - route-d24
     - c8f8951
     - sign-off
     - +133.4
     - 0
     - +19.2
     - 0
     - 0
     - 8,047
     - 53,863
     - `r003-first-signoff <r003-first-signoff.rst>`__
   * - signoff-3
     - c777ff7
     - sign-off
     - +147.9
     - 0
     - not kept
     - 0
     - 0
     - 8,019
     - not kept
     - `r004-reset-bypass-and-scan-slew <r004-reset-bypass-and-scan-slew.rst>`__
   * - signoff-4
     - af96d5c
     - sign-off, PASS
     - +154.8
     - 0
     - +15.7
     - 0
     - 0
     - 8,053
     - 53,998
     - `r004-reset-bypass-and-scan-slew <r004-reset-bypass-and-scan-slew.rst>`__
   * - eco-1 (1000 ps)
     - af96d5c
     - ECO, sign-off
     - +113.4
     - 0
     - +23.4
     - 0
     - 0
     - 8,069
     - 54,262
     - `r005-eco-ghz <r005-eco-ghz.rst>`__
   * - clean-1
     - 0257b49
     - both sign-offs, PASS
     - +154.8
     - 0
     - +15.7
     - 0
     - 0
     - 8,053
     - 53,998
     - `r006-clean-rebuild <r006-clean-rebuild.rst>`__
   * - tap-1 to tap-9, tree-1 to tree-3
     - d267c8f
     - route, trials from one placement
     - +106.5 to +157.1
     - 0
     - +7.1 to +18.7
     - 0
     - 0
     - 8,091 to 8,204 (taps in)
     - 52,716 to 54,140
     - `r007-closure <r007-closure.rst>`__
   * - closure-1
     - d267c8f
     - sign-off, PASS
     - +113.1
     - 0
     - +15.8
     - 0
     - 0
     - 7,964
     - 52,729
     - `r007-closure <r007-closure.rst>`__
   * - eco-2 (1000 ps)
     - d267c8f
     - ECO, sign-off, PASS
     - +71.5
     - 0
     - +16.0
     - 0
     - 0
     - 7,968
     - 52,795
     - `r007-closure <r007-closure.rst>`__
   * - release-1
     - 73dccc0
     - both sign-offs with ``--release``, PASS, and the hand-off
     - +113.1
     - 0
     - +15.8
     - 0
     - 0
     - 7,964
     - 52,729
     - `r008-release <r008-release.rst>`__
   * - eco1100-1 (909.1 ps)
     - bb5f388
     - ECO, sign-off of the three revisions, PASS
     - +5.6
     - 0
     - +16.0
     - 0
     - 0
     - 7,968
     - 52,796
     - `r009-sgm-1100 <r009-sgm-1100.rst>`__
   * - release-1.1
     - a786ae9
     - three sign-offs with ``--release``, PASS, and the hand-off
     - +113.1, +71.5, +5.6
     - 0
     - +15.8, +16.0, +16.0
     - 0
     - 0
     - 7,964, 7,968, 7,968
     - 52,729, 52,795, 52,796
     - `r010-release-1.1 <r010-release-1.1.rst>`__
   * - tolerance-1 (1041.6 ps)
     - fc4b7fd
     - functional ECO, sign-off of the check-tolerance revision, PASS
       on the second run
     - +34.7
     - 0
     - +16.1
     - 0
     - 0
     - 7,993
     - 53,101
     - `r011-sgm-tolerance <r011-sgm-tolerance.rst>`__
   * - release-1.2
     - fc4b7fd
     - four sign-offs with ``--release``, PASS, and the hand-off
     - +113.1, +71.5, +5.6, +34.7
     - 0
     - +15.8, +16.0, +16.0, +16.1
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993
     - 52,729, 52,795, 52,796, 53,101
     - `r012-release-1.2 <r012-release-1.2.rst>`__
   * - compact-fp1
     - f812ff2
     - floorplan of the compact derivative with the base's region plan,
       stopped at the region budget (array region 0.718)
     - not placed
     - 
     - 
     - 
     - not routed
     - 
     - 
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - compact-fp2
     - f812ff2
     - the left-right path under the volume row, stopped at the region
       budget (array region 0.632)
     - not placed
     - 
     - 
     - 
     - not routed
     - 
     - 
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - compact-fp3
     - f812ff2
     - placement of the compact derivative, channels at the placement
       density (array region 0.607)
     - +8.6
     - 0
     - +24.6
     - 0
     - not routed
     - 7,853
     - 51,869
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - compact-r1
     - f812ff2
     - routed with the base's tree recipe; sign-off passed but the own
       clock-tree check failed (FF skew 20.7 ps, one SRAM late); flow's
       timer
     - +140.2
     - 0
     - +19.9
     - 0
     - 0
     - 8,014
     - 53,308
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - compact-r2
     - f812ff2
     - single-register leaf folded; FF skew 19.8 ps, clock-tree check
       failed; flow's timer
     - +88.9
     - 0
     - +19.8
     - 0
     - 0
     - 
     - 53,478
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - compact-r3
     - f812ff2
     - leaves evened out at FF; sign-off of the compact derivative with
       ``--record``, PASS, and every own check
     - +89.2
     - 0
     - +19.0
     - 0 (2 edges one track over)
     - 0
     - 7,999
     - 53,490
     - `r013-sgm-compact <r013-sgm-compact.rst>`__
   * - release-1.3
     - d159635
     - five sign-offs with ``--release``, PASS, and the hand-off
     - +113.1, +71.5, +5.6, +34.7, +89.2
     - 0
     - +15.8, +16.0, +16.0, +16.1, +19.0
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 7,999
     - 52,729, 52,795, 52,796, 53,101, 53,490
     - `r014-release-1.3 <r014-release-1.3.rst>`__
   * - compact-s1
     - 692f6c0
     - compact derivative with spare cells, the spare flops among the tree
       builder's sinks; sign-off passed, the own clock-tree check failed
       (FF skew 38.2 ps); hold not kept
     - +105.4
     - 0
     - 
     - 0 (1 edge one track over)
     - 0
     - 8,141
     - 54,201
     - `r015-sgm-compact-spares <r015-sgm-compact-spares.rst>`__
   * - compact-s2 to s12
     - b9bfb26
     - spare flops hung after the tree, SRAM taps and flavours; each failed
       the own clock-tree check (FF skew 17.1 to 29.0 ps or an SRAM pin
       late), flow's timer
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `r015-sgm-compact-spares <r015-sgm-compact-spares.rst>`__
   * - compact-s13
     - b9bfb26
     - spare flops only within 10 um of an ungated register; sign-off with
       ``--record``, PASS, and every own check
     - +145.6
     - 0
     - +14.9
     - 0 (1 edge one track over)
     - 0
     - 8,078
     - 53,687
     - `r015-sgm-compact-spares <r015-sgm-compact-spares.rst>`__
   * - reset-1
     - df683c1
     - power-up fix, metal-only ECO of compact-s13; sign-off with
       ``--record``, PASS, and every own check
     - +145.6
     - 0
     - +14.9
     - 0
     - 0
     - 8,078
     - 53,687
     - `r016-sgm-compact-reset <r016-sgm-compact-reset.rst>`__
   * - release-1.4
     - af564e0
     - six sign-offs with ``--release``, PASS, and the hand-off
     - +113.1, +71.5, +5.6, +34.7, +145.6, +145.6
     - 0
     - +15.8, +16.0, +16.0, +16.1, +14.9, +14.9
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 8,078, 8,078
     - 52,729, 52,795, 52,796, 53,101, 53,687, 53,687
     - `r017-release-1.4 <r017-release-1.4.rst>`__
   * - low-power-p1 to p9
     - 4e20f40
     - low-power revision, SRAM gate taps, trunks, leaf passes and recovery
       aims; each failed the own clock-tree check or the recovery stage,
       flow's timer
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - `r018-sgm-low-power <r018-sgm-low-power.rst>`__
   * - low-power-1
     - 4e20f40
     - low-power revision with power recovery; sign-off with ``--record``,
       OPEN on the three pending power rows, every own check passed, and
       94.1 mW by ``make power-low-power``
     - +51.2
     - 0
     - +14.5
     - 0
     - 0
     - 7,765
     - 51,388
     - `r018-sgm-low-power <r018-sgm-low-power.rst>`__
   * - release-1.5
     - 43e51dc, 7c0741e
     - seven sign-offs: six with ``--release``, PASS; the low-power
       revision OPEN on its pending rows; every own check and the hand-off
     - +113.1, +71.5, +5.6, +34.7, +145.6, +145.6, +51.2
     - 0
     - +15.8, +16.0, +16.0, +16.1, +14.9, +14.9, +14.5
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 8,078, 8,078, 7,765
     - 52,729, 52,795, 52,796, 53,101, 53,687, 53,687, 51,388
     - `r019-release-1.5 <r019-release-1.5.rst>`__
   * - low-power-2
     - f7ee71c
     - low-power revision without recovery, SRAM trunks moved by their
       inputs' hold; sign-off PASS with ``--record``, 94.1 mW, 265 hold
       buffers, every own check passed
     - +111.0
     - 0
     - +17.1
     - 0
     - 0
     - 7,741
     - 50,855
     - `r020-sgm-low-power-2 <r020-sgm-low-power-2.rst>`__
   * - low-power-ghz-1
     - 2d42244
     - 1.0 GHz timing ECO of low-power-2; sign-off FAIL on one slew at SS
       (332 ps against 320, a new hold buffer 41 um from its row buffer)
     - +69.4
     - 0
     - +23.2
     - 0
     - 0
     - 7,742
     - 50,867
     - `r021-sgm-low-power-ghz <r021-sgm-low-power-ghz.rst>`__
   * - low-power-ghz-2
     - 94b441f
     - the same with the ECO's slew mend (one hold buffer to LVT); sign-off
       PASS with ``--record``, 96.35 mW, 12 cells added (0.02%)
     - +69.4
     - 0
     - +23.2
     - 0
     - 0
     - 7,742
     - 50,867
     - `r021-sgm-low-power-ghz <r021-sgm-low-power-ghz.rst>`__
   * - release-1.6
     - b19d013
     - eight sign-offs with ``--release``, PASS; every own check and the
       hand-off of all eight
     - +113.1, +71.5, +5.6, +34.7, +145.6, +145.6, +111.0, +69.4
     - 0
     - +15.8, +16.0, +16.0, +16.1, +14.9, +14.9, +17.1, +23.2
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 8,078, 8,078, 7,741, 7,742
     - 52,729, 52,795, 52,796, 53,101, 53,687, 53,687, 50,855, 50,867
     - `r022-release-1.6 <r022-release-1.6.rst>`__
   * - d16-place
     - 35f18ab
     - placement of the 16-disparity derivative in its 208.332 x 108.000 um
       core, row-buffer groups along the south edge; early sign-off PASS
     - +14.3
     - 0
     - +32.1
     - 0
     - not routed
     - 6,581
     - 42,030
     - `r023-sgm-d16 <r023-sgm-d16.rst>`__
   * - d16-1
     - 35f18ab
     - first full pass of the 16-disparity derivative; sign-off PASS with
       ``--record``, 74.3 mW, 116 hold buffers, every own check passed
     - +117.5
     - 0
     - +18.6
     - 0
     - 0
     - 6,702
     - 43,010
     - `r023-sgm-d16 <r023-sgm-d16.rst>`__
   * - d16-2
     - 7bd2153
     - sign-off of run d16-1's layout with ``--release`` and its die-area
       goal; sign-off PASS, every own check passed, hand-off folder
       ``build/handoff/d16`` within 3 ps of sign-off
     - +117.5
     - 0
     - +18.6
     - 0
     - 0
     - 6,702
     - 43,010
     - `r024-sgm-d16-release <r024-sgm-d16-release.rst>`__
   * - release-1.7
     - d79db26
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout: nine configurations PASS with every own check, eight
       layouts byte for byte those of release 1.6 and the derivative's
       those of run d16-1; setup at SS, sgm, ghz, 1100, tolerance,
       compact, compact_reset, low_power, low_power_ghz, d16
     - +113.1, +71.5, +5.6, +34.7, +145.6, +145.6, +111.0, +69.4, +117.5
     - 0
     - +15.8, +16.0, +16.0, +16.1, +14.9, +14.9, +17.1, +23.2, +18.6
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 8,078, 8,078, 7,741, 7,742, 6,702
     - 52,729, 52,795, 52,796, 53,101, 53,687, 53,687, 50,855, 50,867, 43,010
     - `r025-release-1.7 <r025-release-1.7.rst>`__
   * - d16-ghz-1
     - 4145036
     - 1.0 GHz timing ECO of run d16-1's routed layout: 4 hold buffers
       added (0.01%), nothing resized, swapped or moved; sign-off PASS,
       every own check passed, hand-off folder ``build/handoff/d16_ghz``
       within 3 ps of sign-off
     - +75.9
     - 0
     - +22.2
     - 0
     - 0
     - 6,702
     - 43,014
     - `r026-sgm-d16-ghz <r026-sgm-d16-ghz.rst>`__
   * - release-1.8
     - 1edceb1
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout: ten configurations PASS with every own check, nine
       layouts byte for byte those of release 1.7 and the new one that of
       run d16-ghz-1; setup at SS, sgm, ghz, 1100, tolerance, compact,
       compact_reset, low_power, low_power_ghz, d16, d16_ghz
     - +113.1, +71.5, +5.6, +34.7, +145.6, +145.6, +111.0, +69.4, +117.5,
       +75.9
     - 0
     - +15.8, +16.0, +16.0, +16.1, +14.9, +14.9, +17.1, +23.2, +18.6,
       +22.2
     - 0
     - 0
     - 7,964, 7,968, 7,968, 7,993, 8,078, 8,078, 7,741, 7,742, 6,702,
       6,702
     - 52,729, 52,795, 52,796, 53,101, 53,687, 53,687, 50,855, 50,867,
       43,010, 43,014
     - `r027-release-1.8 <r027-release-1.8.rst>`__
   * - repair-1
     - 27fac80 to e78890c
     - every layout and ECO built again from the repaired RTL, with five
       flow mends and the spare-group reach; figures from the recording
       run at df53477; setup at SS, sgm, ghz, 1100, tolerance, compact,
       compact_reset, low_power, low_power_ghz, d16, d16_ghz
     - +108.3, +66.7, +6.3, +0.8, +153.2, +153.2, +140.7, +111.4, +171.4,
       +129.8
     - 0
     - +16.5, +16.5, +16.5, +16.5, +15.6, +15.6, +24.8, +24.8, +4.3, +4.3
     - 0
     - 0
     - 8,030, 8,033, 8,033, 8,041, 8,107, 8,107, 7,742, 7,743, 6,736,
       6,737
     - 52,967, 53,008, 53,008, 53,101, 53,246, 53,246, 51,222, 51,240,
       43,216, 43,231
     - `r028-rtl-repair <r028-rtl-repair.rst>`__
   * - release-1.9
     - df53477
     - ``make signoff SIGNOFF_FLAGS=--release`` on the build of run
       repair-1: ten configurations PASS with their own checks, the clock
       tree check FAILED on the base family and the low-power revision,
       hand-off not run; setup at SS in the order above
     - +108.3, +66.7, +6.3, +0.8, +153.2, +153.2, +140.7, +111.4, +171.4,
       +129.8
     - 0
     - +16.5, +16.5, +16.5, +16.5, +15.6, +15.6, +24.8, +24.8, +4.3, +4.3
     - 0
     - 0
     - 8,030, 8,033, 8,033, 8,041, 8,107, 8,107, 7,742, 7,743, 6,736,
       6,737
     - 52,967, 53,008, 53,008, 53,101, 53,246, 53,246, 51,222, 51,240,
       43,216, 43,231
     - `r029-release-1.9 <r029-release-1.9.rst>`__
   * - clock-tree-1
     - adfdcc8, 5e48c10
     - every layout and ECO built again with the routed clock tree evened
       out by flavour; clock tree check passed in all ten; figures from
       the recording run at 5e48c10; setup at SS, sgm, ghz, 1100,
       tolerance, compact, compact_reset, low_power, low_power_ghz, d16,
       d16_ghz
     - +96.3, +54.4, +5.3, +2.6, +149.5, +149.5, +145.8, +117.9, +163.7,
       +122.1
     - 0
     - +11.7, +11.7, +11.7, +10.8, +20.7, +20.7, +14.6, +14.6, +8.0, +8.0
     - 0
     - 0
     - 8,032, 8,036, 8,036, 8,044, 8,118, 8,118, 7,748, 7,751, 6,741,
       6,742
     - 53,003, 53,075, 53,075, 53,163, 53,438, 53,438, 51,323, 51,378,
       43,299, 43,311
     - `r030-clock-tree <r030-clock-tree.rst>`__
   * - release-1.10
     - 0bbbc58
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with
       an empty build folder: ten configurations PASS with every own
       check, the clock tree check among them; ``make handoff`` wrote
       eight folders, the derivative's two FAILED its timing comparison
       (3.50 ps over 3 ps at SS); setup at SS in the order above
     - +96.3, +54.4, +5.3, +2.6, +149.5, +149.5, +145.8, +117.9, +163.7,
       +122.1
     - 0
     - +11.7, +11.7, +11.7, +10.8, +20.7, +20.7, +14.6, +14.6, +8.0, +8.0
     - 0
     - 0
     - 8,032, 8,036, 8,036, 8,044, 8,118, 8,118, 7,748, 7,751, 6,741,
       6,742
     - 53,003, 53,075, 53,075, 53,163, 53,438, 53,438, 51,323, 51,378,
       43,299, 43,311
     - `r031-release-1.10 <r031-release-1.10.rst>`__
   * - release-1.11
     - e6ad95c
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout with
       an empty build folder: ten configurations PASS with every own
       check, the same layouts and figures as release-1.10; ``make
       handoff`` wrote all ten folders with constraints a corner at a
       time, each within 2.22 ps of sign-off; setup at SS in the order
       above
     - +96.3, +54.4, +5.3, +2.6, +149.5, +149.5, +145.8, +117.9, +163.7,
       +122.1
     - 0
     - +11.7, +11.7, +11.7, +10.8, +20.7, +20.7, +14.6, +14.6, +8.0, +8.0
     - 0
     - 0
     - 8,032, 8,036, 8,036, 8,044, 8,118, 8,118, 7,748, 7,751, 6,741,
       6,742
     - 53,003, 53,075, 53,075, 53,163, 53,438, 53,438, 51,323, 51,378,
       43,299, 43,311
     - `r032-release-1.11 <r032-release-1.11.rst>`__
