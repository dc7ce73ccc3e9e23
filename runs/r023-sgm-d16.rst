16-disparity derivative: size, outline and first pass
=====================================================

Run d16-1 (commit 35f18ab): the first synthesis of ``sgm_d16``, its outline
by the base's rule, its floorplan and placement, and the first full pass
through the clock tree, routing, GDS and sign-off with ``make d16`` and
``signoff run signoff/sgm_d16.toml --record``. Sign-off passes on the first
pass, with every project check. The derivative is ``quartzite_sgm_d16`` at
16 disparities on 11 SRAMs (specification, section 16-disparity
derivative).

Size
----

The first synthesis gave 39,620 cells, 15% fewer than the low-power
revision at 24 disparities. The units that scale with the lanes shrink by
a third (the downward paths by 31%, the left-right path by 32%, the volume
unit by 34%) and the fill unit by a fifth, while the winner-take-all unit
grows by 10%, because it checks 17 right pixels of each row instead of 9.
Synthesized counts include the SRAMs, placed counts hold standard cells
without SRAMs and taps.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized at 32 (place-d32)
     - Placed at 24 (place-d24)
     - Low-power, synthesized at 24
     - Synthesized at 16
     - Placed at 16
   * - ``u_fill``
     - 5,230
     - 4,333
     - 4,386
     - 3,487
     - 3,478
   * - ``u_path_lr``
     - 6,329
     - 4,776
     - 4,757
     - 3,245
     - 3,244
   * - ``u_path_tl``, ``u_path_t``, ``u_path_tr``
     - 18,923
     - 15,107
     - 14,371
     - 9,926
     - 10,381
   * - ``u_wta``
     - 13,457
     - 16,211
     - 15,239
     - 16,826
     - 16,811
   * - ``u_volume``
     - 3,525
     - 3,298
     - 3,140
     - 2,084
     - 2,079
   * - ``u_region``, ``u_regs``, ``u_out``
     - 2,737
     - 2,735
     - 2,690
     - 2,672
     - 2,677
   * - Top level, resets, port and scan buffers
     - 2,259
     - 4,789
     - 1,813
     - 1,380
     - 3,360
   * - Total
     - 52,474
     - 51,249
     - 46,396
     - 39,620
     - 42,030

With the clock tree and hold repair the routed layout holds 43,010
standard cells, about 7% under the plan's 46,000, so the specification now
gives the measured size. Nothing was added or removed to meet the plan.

Outline
-------

The floorplan stage measured the netlist and its taps:

.. code-block:: text

   Netlist: cells 5537.8 um2, scan growth 843.3 um2, macros 5196.6 um2
   Core: 208.332 x 108.000 um (22500 um2), 52.0% of it for cells, taps and macros, die 212.652 x 112.320 um
   Taps: 3766 cells, 109.8 um2 against 120.5 estimated

At 52% the 11,698 um2 of cells, scan growth, estimated taps and SRAMs need
a core of 22,497 um2. Half as high as wide is 106.06 um, rounded up to 50
steps of eight rows, 108.000 um, and the width 208.30 um rounds up to
3,858 sites, 208.332 um. The die is 212.652 by 112.320 um, 23,885 um2 at
1.893:1. A first floorplan at the plan's 215 by 108 um gave 50.4%, and
was not kept.

Floorplan and placement
-----------------------

The north band and west strip keep their minimum sizes (10.8 and 8.64 um).
The volume row lies under the band from x 10.80 to 117.80 um, and the
three row-buffer groups stand along the south edge under it, each group's
two SRAMs facing a 10.6 um channel:

.. code-block:: text

   Macro u_path_tl.g_bank\[0\].u_sram.u_macro         MY   at   36.388    2.160
   Macro u_path_tl.g_bank\[1\].u_sram.u_macro         R0   at   55.260    2.160
   Macro u_path_t.g_bank\[0\].u_sram.u_macro          MY   at   65.812    2.160
   Macro u_path_t.g_bank\[1\].u_sram.u_macro          R0   at   84.684    2.160
   Macro u_path_tr.g_bank\[0\].u_sram.u_macro         MY   at   95.236    2.160
   Macro u_path_tr.g_bank\[1\].u_sram.u_macro         R0   at  114.156    2.160
   Array: 18.24 um high between the row buffers and the volume row
   Region           box (um)                            free um2  planned um2  density  units
   north_band          2.16   99.36  210.49  110.16      2250.0        581.8    0.259  u_fill u_gate_fill u_out
   west_strip          2.16    2.16   10.80   99.36       789.6        335.1    0.424  u_regs u_region u_core_reset u_reg_reset
   volume_channels    10.80   55.08  123.65   99.36       857.9        439.8    0.513  u_volume
   under_volume       10.80    2.16  123.65   55.08      3765.7       1553.6    0.413  u_path_tl u_path_t u_path_tr
   array             123.65    2.16  210.49   99.36      8441.3       3580.6    0.424  u_path_lr u_wta u_gate_path (top)

The first placement stopped at the placement gate: the power-up fix's
synchronizer of ``reg_rst_n`` in the core clock has a first stage that only
``set_max_delay`` times, and the gate allowed the two of the base. The
settings now name the reset synchronizers, and the derivative's three.
Placed timing at SS, with scan flip-flops, clock gates, OCV and
uncertainty, and the early sign-off on the placed layout:

.. code-block:: text

   worst slack max 14.3
   worst slack min 32.1
   Checks: every endpoint is timed, apart from the 3 reset synchronizer inputs
   PASS  placement    2 of 2 items passed, 5 s
   PASS  constrained  19 of 19 items passed, 67 s
   PASS  sdc          21 of 21 items passed, 67 s

The worst end is 14.3 ps above zero, well within 5% of the period
(52 ps), against +10.5 ps for the base and -18.4 ps for the low-power
revision at the same stage. The global router left one track of overflow
on one gcell edge, which its incremental pass cleared.

First pass
----------

The first routed layout also stopped, in the extraction after detailed
routing, which read the base's settings alone and so lacked
``fakeram_256x64``. Every script that reads the flow's settings now reads
a derivative's too. The next pass ran through in 4 minutes, with 0 routing
violations, and a second build from the committed settings gave the same
DEF, netlist and GDS.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 587 s
   SIGNOFF PASS sgm_d16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In this run sign-off's mutant 5, slot 3's enable held high, survived: the
proof that sets it aside in the base ran out of time at 16 disparities.
The volume slots' access checks, bound to the SRAM model by the test
patch (verification, section 16-disparity derivative), now catch it. The
whole sign-off then ran again on the same layout at commit a899426, with
the checks in its bench, gate-level and mutant runs:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 576 s
           note: survivor 95 (control): ...sgm_region.sv:303: the value after 'slot_state[s] <= FILLING;' stuck at 0 in 'slot_state[s] <= FREE;', in the logic of u_region.slot_state
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sgm_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivor 95 is the base's own: ``FREE`` is 0, so the mutant changes
nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power revision (low-power-2)
     - Derivative (d16-1)
   * - Setup slack, SS, func
     - +111.0 ps
     - +117.5 ps
   * - Hold slack, FF
     - +1.8 ps
     - +1.5 ps
   * - Power on the workload
     - 94.13 mW
     - 74.30 mW
   * - Static drop, worst rail
     - 1.01%
     - 0.81%
   * - Standard cells
     - 50,855
     - 43,010
   * - Utilization
     - 52.6%
     - 53.4%
   * - Register skew, SS, TT, FF
     - 33.1, 20.1, 15.7 ps
     - 30.3, 20.7, 16.5 ps
   * - Insertion delay, SS
     - 389.4 ps
     - 320.6 ps
   * - Hold buffers
     - 265
     - 116
   * - SLVT share
     - 0.9%
     - 0.7%

Of the power, 60.4 mW is the SRAMs' own, as sign-off reports it, against
77.5 mW in the low-power revision. The project's own checks
(``make own-checks-d16``) passed:
scan shift through all 8 chains (1,641 to 1,642 flip-flops on
``core_clk``, 78 on ``reg_clk``), the four-state reset test on the
patched RTL, the floorplan and region check, equivalence of the
synthesized, placed and routed netlists with the patched RTL, the clock
tree (every SRAM pin 50.9 ps or more before the latest register at SS and
27.7 ps at FF), and the hold buffers by class: 88 on flip-flop data or
enables, 24 on scan shift inputs, 4 on logic and none on an SRAM input.
Their cause, as for the low-power revision: 62 of the 80 padded ends are
``cin_data`` into the fill unit's held registers, whose launch is the
port's budget at the mean clock arrival.

.. image:: pictures/sgm_d16.png
   :width: 100%

.. image:: pictures/sgm_d16_units.png
   :width: 100%

The volume row stands under the north band with the fill unit (red) above
its channels, the three row-buffer groups along the south edge with each
path's logic in its channel and over it (``u_path_tl`` purple,
``u_path_t`` pink, ``u_path_tr`` brown), and the left-right path (blue)
and the winner-take-all unit (yellow) east of them toward the output
staging (orange).

Released configurations
-----------------------

The derivative changed files that every layout reads: the SRAM derate of
``constraints/sgm_common.sdc`` now takes every SRAM in the loaded
libraries, synthesis reads the macros that the design file lists, the
flow's settings name the top, the SRAM masters, the row-buffer layout and
the reset synchronizers, and every script that reads them reads a
derivative's settings too. A clean clone of commit 35f18ab rebuilt the
layouts of all eight released configurations in 28 minutes on eight
threads (``make build/flow/final.gds eco compact compact-reset low-power
low-power-ghz`` with the chain lists of the tolerance and power-up fix
revisions). Against release 1.6's build, all 52 files compared are the
same byte for byte: the base's netlist, each stage's DEF, the final
netlist, GDS, SDC and chain list of the base, the compact derivative and
the low-power revision, and the DEF, netlist, GDS, SDC and SPEF of the five
ECO layouts. The SPEF files differ only in their ``*DATE`` line, which
the extraction writes.

The same clone, pulled to commit a899426, rebuilt none of them, and built
the derivative with the same synthesized netlist, DEF, netlist, GDS, SDC
and chain list as the working build.

.. code-block:: text

   flow/final.def: OK
   flow/final.gds: OK
   eco/ghz.def: OK
   eco-1100/sgm_1100.def: OK
   eco-tolerance/sgm_tolerance.def: OK
   compact/final.def: OK
   compact_reset/sgm_compact_reset.def: OK
   low_power/final.def: OK
   low_power_eco/sgm_low_power_ghz.def: OK

Not checked in this run: the hand-off views and the timing ECOs of the
derivative, which follow with the die-area goal in the locked limits.
