Compact derivative at 65% utilization
=====================================

Runs compact-fp1 to compact-fp3 (floorplans) and compact-r1 to compact-r3
(routed layouts) of the compact derivative ``sgm_compact``: the base's
synthesized netlist in a 229.014 by 116.640 um core, 2.16 um inside a
233.334 by 120.960 um die (28,224 um2, 1.929:1), at 960 MHz. The flow is
that of commit f812ff2, with the derivative's settings
``flow/compact/settings.tcl`` read after the base's; compact-fp1 and
compact-fp2 ran its floorplan stage with trial settings in the build
folder, and compact-r1 and compact-r2 ran before the two clock-tree steps
of that commit were written. Compact-r3 is the signed-off layout.

Floorplans
----------

Each floorplan keeps the base's macro topology: the five volume SRAMs in a
row under the 10.8 um north band, their bottom 21.6 um above the core's
south edge, and the nine row buffers in three groups stacked at the east
edge. The floorplan stage budgets five regions and stops when one is
planned over the placement density of 0.62.

compact-fp1, the base's region plan on the compact outline (trial settings:
the outline alone), stopped at the budget::

   Region           box (um)                            free um2  planned um2  density  units
   north_band          2.16  108.00  231.17  118.80      2371.2        686.1    0.289  u_fill u_gate_fill u_out
   west_strip          2.16    2.16   10.80  108.00       817.7        340.5    0.416  u_regs u_region u_core_reset u_reg_reset
   volume_channels    10.80   22.68  122.83  108.00      1582.9        673.7    0.426  u_volume
   under_volume       10.80    2.16  122.83   22.68      2298.8          4.5    0.002
   array             122.83    2.16  231.17  108.00      8290.4       5954.5    0.718  u_path_lr u_path_tl u_path_t u_path_tr u_wta u_gate_path (top)
   Error: Regions planned over the placement density of 0.62: array at 0.718

This is the design review's K1: every path unit and the winner-take-all
unit between the volume row and the row-buffer column, at 72%, with the
strip under the volume row empty.

compact-fp2 planned the left-right path, which reads only the volume and
keeps its recursion inside the unit with no row buffer, in the strip under
the volume row, below the channels that it reads. The array region was
still over::

   under_volume       10.80    2.16  122.83   22.68      2298.8        718.9    0.313  u_path_lr
   array             122.83    2.16  231.17  108.00      8290.4       5240.1    0.632  u_path_tl u_path_t u_path_tr u_wta u_gate_path (top)
   Error: Regions planned over the placement density of 0.62: array at 0.632

compact-fp3 (the derivative's settings) also plans the macro channels at
the placement density instead of 0.5. They are sized for each SRAM pin's
flip-flop and five hold buffers, and the routed base put 233 hold buffers
on its SRAMs' 1,986 data, address and enable inputs, about one in eight.
The volume row narrows by 3.4 um and the array region gains 352 um2::

   north_band          2.16  108.00  231.17  118.80      2371.2        686.1    0.289  u_fill u_gate_fill u_out
   west_strip          2.16    2.16   10.80  108.00       817.7        340.5    0.416  u_regs u_region u_core_reset u_reg_reset
   volume_channels    10.80   22.68  119.45  108.00      1294.6        673.7    0.520  u_volume
   under_volume       10.80    2.16  119.45   22.68      2229.4        718.9    0.322  u_path_lr
   array             119.45    2.16  231.17  108.00      8642.4       5244.7    0.607  u_path_tl u_path_t u_path_tr u_wta u_gate_path (top)
   Regions: every planned density is at or under the placement density of 0.62

A planted fault, the WTA planned under the volume row as well
(``make compact-region-fault``), stops the same stage at 1.611.

Placement and global route of compact-fp3
-----------------------------------------

Placed at SS in the functional mode, with scan flip-flops, clock gates,
OCV derates and uncertainty and ideal clocks, the worst setup slack is
+8.6 ps (the base's placement: +10.5 ps), TNS 0, hold +24.6 ps: within 5%
of the period. The placement stage's global route ended with no overflow
(1,102 tracks over on 935 gcell edges in the first pass, none after the
extra passes); its tightest gcell is at (196.1, 49.0) um, at the pins of
the middle row-buffer group's first SRAM, 117% of what the detailed router
can fill, with 0.8% of the die over 100%, as in the base's placement
(0.8%, at the second SRAM of the same group).

.. code-block:: text

   +8.6   u_fill.m_candidate[72]/D        from u_fill.c_disparity[0][1]
   +14.3  u_region.queue_entry[1][3]/D    from u_region.lane_row[0][0]
   +20.4  u_region.queue_entry[3][2]/D    from u_region.lane_row[0][0]
   +20.9  u_region.queue_entry[3][4]/D    from u_region.lane_row[0][0]
   +21.6  u_region.queue_entry[3][3]/D    from u_region.lane_row[0][0]

The worst ends are in the fill unit under the ``cin_*`` pins and the region
manager in the west strip, not in the array region. The picture of the
units at placement shows the plan taken up by the placer without fences:
the left-right path (blue) fills the strip under the volume row, the three
downward paths (pink, purple, brown) lie beside their row-buffer groups
from south to north, and the winner-take-all unit (yellow) holds the
middle of the array region and reaches into the north band toward the
output staging (orange).

.. image:: pictures/sgm_compact_place_units.png
   :width: 640

Placed densities against the plan (floorplan check on the placed DEF):

.. list-table::
   :header-rows: 1

   * - Region
     - Planned
     - Placed, compact-fp3
     - Routed, compact-r3
     - Base, planned and routed
   * - North band
     - 0.289
     - 0.517
     - 0.526
     - 0.258, 0.355
   * - West strip
     - 0.416
     - 0.422
     - 0.429
     - 0.368, 0.212
   * - Volume channels
     - 0.520
     - 0.506
     - 0.531
     - 0.426, 0.487
   * - Under the volume row
     - 0.323
     - 0.441
     - 0.448
     - 0.002, 0.098
   * - Array region
     - 0.607
     - 0.552
     - 0.561
     - 0.463, 0.452

The north band takes more than its plan, because the winner-take-all unit
spreads into its east half; the array region stays under its plan.

Routed layouts
--------------

compact-r1 built the tree with the base's recipe: one tree for flip-flops
and SRAM clock pins, the SRAM pins tapped two levels above their nearest
leaf. Sign-off (without a record yet) passed every other check, setup
+141.6 ps, hold +1.3 ps, but ``make clock-tree`` failed twice at FF:

.. code-block:: text

   core_clk func FF 12758 sinks 23 SRAMs 205.6 219.0 239.8 skew 20.7 of 19.0  FAIL (skew, 1 SRAM pins outside 111.6 to 232.4 ps)
   latest register u_volume.g_slot[2].u_sram.request_data[123]/CLK (232.4 ps, clkbuf_leaf_150_core_clk)
   u_volume.g_slot[2].u_sram.u_macro/clk (SRAM, 239.8 ps)

The latest register was alone on ``clkbuf_leaf_150_core_clk``, below a
buffer that drove only that leaf, a level deeper than its cousins; the
SRAM beside it, tapped two levels above that leaf, came after every
register. compact-r2 folds such a register into the nearest leaf of the
same branch (2.1 um away) and removes the idle buffers. The SRAM then
came with the registers, but FF skew was still 19.8 ps: the earliest
leaves, at 210.4 ps, clock the winner-take-all unit's store, and the
latest, at 230.3 ps, the volume channels and the fill unit, all at the
same depth.

compact-r3 evens out the leaves on the routed, extracted wires: a leaf
whose registers' early arrivals at FF lie more than 17 ps after the
earliest takes the faster flavour of its buffer, one more than 17 ps
before the latest the slower one. Flavours share the footprint, so no
wire moved; hold was repaired after it::

   Clock leaves of core_clk at FF, early arrivals: 196.6 to 215.3 ps before, 198.2 to 213.5 ps after
   Clock leaves: 21 buffers given another flavour, window 17.0 ps

.. code-block:: text

   core_clk  func  SS  12758 sinks 23 SRAMs  338.9 357.0 370.8  bound 416.6  skew 26.2 of 55.0  pass
   core_clk  func  FF  12758 sinks 23 SRAMs  204.8 218.5 228.8  bound 416.6  skew 16.4 of 19.0  pass
   core_clk  func  TT  12758 sinks 23 SRAMs  253.8 268.9 279.8  bound 416.6  skew 17.7 of 33.0  pass
   clock-tree: passed, every clock within its bounds in every mode and corner

The layout closed with no routing violation in one detailed-routing call.
Its global route ended with two gcell edges one track over, in the north
band at (64 to 67, 112 to 113) um, where the fill unit meets the
``cin_*`` pins above the third volume SRAM; the detailed router left no
violation there. The base's global route ended with none.

.. image:: pictures/sgm_compact.png
   :width: 640

Sign-off of compact-r3
----------------------

``make signoff-compact SIGNOFF_FLAGS=--record``, which wrote the
derivative's 14 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_region=256 synth_cells=47701 die_area_um2=28224 core_area_um2=26712 cell_area_um2=7999.2
            wire_length_um=3.9338e+05 power_mw=111.93 period_ns=1.0416 setup_slack_ns=0.089188 hold_slack_ns=0.000151
   SIGNOFF PASS sgm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Five worst setup ends at SS in ``func`` (the flow's timer on the same
extraction, 0.4 ps under sign-off's), and five worst hold ends at FF
(sign-off):

.. code-block:: text

   setup  +88.8  u_wta.output_beat[89]/D        from u_wta.read_pixels[5][3]
          +107.5 u_wta.output_beat[14]/D        from u_wta.read_pixels[0][3]
          +120.8 u_path_lr.path[10][5]/D        from u_path_lr.jump_bound[1]
          +121.7 u_gate_fill.u_cell/ENA         from cin_valid
          +126.3 u_path_lr.path[10][4]/D        from u_path_lr.jump_bound[1]
   hold   +0.2   u_path_tl.g_bank[1] wdata_in[14]   from u_path_tl.path[13][0]
          +1.5   u_volume.g_slot[1] request pin     from u_volume.g_slot[1].u_sram.request_data[21]
          +1.6   u_path_tr.g_bank[1] wdata_in[35]   from u_path_tr.path[16][3]
          +1.6   u_volume.g_slot[1] request pin     from u_volume.g_slot[1].u_sram.request_data[54]
          +1.7   u_path_tl.g_bank[1] wdata_in[59]   from u_path_tl.path[20][3]

The worst setup paths end at the left-right check's consistent bits of the
output beat, in the winner-take-all unit; the worst hold ends are SRAM inputs padded to the routed margin of 2 ps, which
sign-off reads lower than the flow did (+0.9 ps).

Own checks (``make own-checks-compact``): scan shift through all eight
chains of the derivative's chain list, the four-state reset test, SLVT
1.3%, and the floorplan and scan targets with the derivative's figures
(66.2% of the core against 65.8%, 1.929:1, pins on their sides and in
order, keep-outs, every region's planned density, macro orientations,
eight balanced chains, signals on M2 to M7) all passed. The hold buffers,
by class: scan shift inputs 513, SRAM inputs 303, flip-flop data or enable
211, other logic 144, 1,171 in all (2.19% of the cells).

Against the base
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (closure-1)
     - Compact (compact-r3)
   * - Die
     - 260.334 x 133.920 um, 34,864 um2
     - 233.334 x 120.960 um, 28,224 um2
   * - Utilization, routed
     - 53.2%
     - 66.2%
   * - Array region, planned and routed
     - 0.463, 0.452
     - 0.607, 0.561
   * - Strip under the volume row, planned and routed
     - 0.002, 0.098
     - 0.323, 0.448
   * - Placed standard cells, cell area
     - 52,729, 7,964 um2
     - 53,490, 7,999 um2
   * - Setup, SS
     - +113.1 ps
     - +89.2 ps
   * - Hold, FF
     - +1.4 ps
     - +0.2 ps
   * - Wire length
     - 376,546 um
     - 393,385 um
   * - Register skew, SS, TT, FF
     - 22.4, 18.9, 18.3 ps
     - 26.2, 17.7, 16.4 ps
   * - Insertion delay, latest register at SS
     - 355.3 ps
     - 370.8 ps
   * - Hold buffers
     - 567
     - 1,171
   * - Power on the bench's workload, TT
     - 111.8 mW
     - 111.9 mW
   * - Static drop, worst rail
     - 1.07%
     - 1.15%

Power and drop are estimates from the SRAMs' typical-only views; both
layouts run the same workload, and the macros' 88.0 mW make up most of it.
The derivative's wire is 4.5% longer in a die 19% smaller. Its hold
buffers doubled, most of the growth on scan shift inputs (513 against
148). The chains cross from one leaf to another as often as the base's
(4,996 and 5,337 of 12,805 hops), but at FF the capturing flip-flop's
clock comes more than 4 ps after the launching one's on 428 hops against
139 in the base (midway arrivals from ``make clock-tree``), so neighbouring
leaves differ more although the spread over all of them is smaller. Part
of it is the leaf flavours: compact-r1, before them, had 349 such buffers.
The chains are stitched by location alone, not by leaf.
