Compact derivative with spare cells
===================================

Runs compact-s1 to compact-s13 of the compact derivative ``sgm_compact``,
laid out again with spare cells and with scan chains ordered by clock leaf,
so that its base layers can serve a metal-only fix. The outline, macros,
pins, grid, region budget, clocks, modes, constraints and targets are
release 1.3's. compact-s13 (this commit's flow and settings) is the
signed-off layout and replaces compact-r3 as the derivative's release.
The trials before it ran with settings that the record names.

Spare cells and region budget
-----------------------------

The floorplan stage plans 59 spare groups on a 20 um grid (the
specification's spare cells) and counts them in the region budget::

   Spares: 59 groups of 1.94 um2 on a 20.0 um grid, up to 6 more beside 3 targets
   north_band          2.16  108.00  231.17  118.80      2371.2        707.4    0.298  u_fill u_gate_fill u_out
   west_strip          2.16    2.16   10.80  108.00       817.7        361.8    0.442  u_regs u_region u_core_reset u_reg_reset
   volume_channels    10.80   22.68  119.45  108.00      1294.6        696.9    0.538  u_volume
   under_volume       10.80    2.16  119.45   22.68      2229.4        728.6    0.327  u_path_lr
   array             119.45    2.16  231.17  108.00      8642.4       5295.1    0.613  u_path_tl u_path_t u_path_tr u_wta u_gate_path (top)
   Regions: every planned density is at or under the placement density of 0.62

After global placement the stage adds groups beside its targets and gives
no flops to the groups beyond 10 um of an ungated register::

   Spares: target handshake at 3.9 38.4, 3 flops, 1 groups near, 1 added
   Spares: target core_reset at 32.1 29.7, 2 flops, 1 groups near, 1 added
   Spares: target reg_reset at 2.2 42.8, 2 flops, 2 groups near, 0 added
   Spares: 870 cells in 61 groups, 15 of them without flops

Placed at SS in ``func``, the worst setup slack is +8.6 ps and hold
+24.6 ps, as in compact-fp3. The placement stage's global route ended with
no overflow (1,024 tracks over on 859 gcell edges in the first pass, none
after two extra passes), its tightest gcell at (198.4, 49.0) um at 118%,
0.8% of the die over 100%, as before.

.. image:: pictures/sgm_compact_spares.png
   :width: 640

The picture shows the cells in grey, the macros in light grey and the
spare cells in blue: 11 groups in the north band, 6 in the west strip, 13
in the volume channels, 5 under the volume row and 26 in the array region.

Clock tree trials
-----------------

``make clock-tree`` bounds register skew at 55, 33 and 19 ps at SS, TT and
FF and wants every SRAM pin no later than the latest register. FF binds.
Figures are from the check on each trial's extraction.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Clock tree at FF
   * - compact-s1
     - Spare flops in the tree builder's sinks
     - 439 leaves where compact-r3 had 290; register skew 38.2 ps, and the
       leaf flavours changed 434 buffers
   * - compact-s2
     - Spare flops off their clocks while the tree is built, then on the
       nearest ungated leaf
     - skew 15.9 ps, but SRAM pins 6 to 7 ps after the latest register at
       every corner
   * - compact-s3
     - Every SRAM tapped three levels up
     - skew 29.0 ps
   * - compact-s4
     - Fastest flavour on the SRAM trunk and pin buffers
     - skew 17.1 ps; four pins of the north-east row-buffer group up to
       3.9 ps late
   * - compact-s5
     - The nine row buffers tapped three levels up
     - skew 19.3 ps, with the earliest leaf at the slowest flavour and the
       latest at the fastest
   * - compact-s6 to s9
     - A 15 ps leaf window, a 12 ps bound for the tree builder, and a step
       that speeds up whole late branches
     - no change (the bound gave the same tree, and no branch qualified);
       none of these was kept
   * - compact-s10
     - The north-east group alone tapped three levels up
     - skew 17.8 ps; one pin of the middle group 0.1 ps late
   * - compact-s12
     - The middle group's third row buffer tapped up too
     - skew 28.4 ps: spare flops in the east of the array region hung on a
       WTA leaf 60 um away and came 19 ps after the other registers
   * - compact-s13
     - A group beyond 10 um of an ungated register gets no flops (15 of 61)
     - skew 18.0 ps, SRAM pins before the latest register: passed

compact-s13 on sign-off's parasitics:

.. code-block:: text

   core_clk  func  SS  12890 sinks 23 SRAMs  286.3 340.2 348.3  bound 416.6  skew 16.9 of 55.0  pass
   core_clk  func  FF  12890 sinks 23 SRAMs  180.5 204.6 215.8  bound 416.6  skew 18.0 of 19.0  pass
   core_clk  func  TT  12890 sinks 23 SRAMs  219.0 254.0 261.8  bound 416.6  skew 14.7 of 33.0  pass
   reg_clk   func  FF     84 sinks            63.3  64.2  65.5               skew  2.2 of 19.0  pass
   clock-tree: passed, every clock within its bounds in every mode and corner

The insertion delay, the latest register at SS, is 348.3 ps (compact-r3:
370.8 ps). Register skew at SS fell from 26.2 to 16.9 ps.

Chains and hold buffers
-----------------------

Once the tree stands, each chain takes its flip-flops leaf by leaf::

   Scan chain 0 on core_clk: 1839 flops, leaf changes 869 before and 92 after
   Scan: leaf changes along the chains, 6567 before and 617 after

.. list-table:: Hold buffers by the pins they pad
   :header-rows: 1

   * - Class
     - compact-r3
     - compact-s13
   * - Scan shift inputs
     - 513
     - 18
   * - SRAM inputs
     - 303
     - 81
   * - Flip-flop data or enable
     - 211
     - 134
   * - Other logic
     - 144
     - 35
   * - All (share of the standard cells)
     - 1,171 (2.19%)
     - 268 (0.50%)

The SRAM inputs need fewer as well, because the SRAM pins now come before
the registers that launch into them. The routed stage's global route ended
with one gcell edge one track over (compact-r3: two), and detailed routing
left no violation in one call.

.. image:: pictures/sgm_compact_s13.png
   :width: 640

Sign-off of compact-s13
-----------------------

``make signoff-compact SIGNOFF_FLAGS=--record``, which wrote the
derivative's 14 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: cell_area_um2=8077.6 wire_length_um=3.9805e+05 power_mw=112.51 setup_slack_ns=0.14563 hold_slack_ns=0.001656
   SIGNOFF PASS sgm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +145.6 ps  u_wta.read_pixels[2][3] to u_wta.output_beat[44]
   hold/func/FF     +1.7 ps  u_volume.g_slot[4].u_sram.request_data[78] to the SRAM's wd_in[78]
   hold/func/SS    +14.9 ps  spare_31_scan_flop_2 to u_path_lr.previous[23][0]/SI
   drop/VDD        1.15%     at u_path_tl.g_bank[2]

Own checks (``make own-checks-compact``): scan shift through all eight
chains, the four-state reset test, the SLVT share (2.2%, compact-r3
1.3%), and the floorplan,
spare and scan targets passed. The spare items::

   pass  spare groups: 61 groups of 15 cells, 15 of them without flops, 870 cells in all, 0 wrong []
   pass  spares in west_strip: 6 groups, at least 2
   pass  spares beside handshake: 2 groups within 10 um of 3 flops at 3.9 38.4, at [1.4, 4.6]
   pass  spares beside reg_reset: 2 groups within 10 um of 3 flops at 2.5 42.8, at [4.4, 9.2]
   pass  spare flop clocks: 0 on a gated leaf or a foreign clock []

The spare checks were seen to fail on a planted defect (``--inject spares``
drops the west strip's groups): the west strip and both targets there
failed.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-r3 (release 1.3)
     - compact-s13
   * - Standard cells, cell area
     - 53,490, 7,999 um2
     - 53,687, 8,078 um2
   * - Setup at SS, hold at FF
     - +89.2 ps, +0.2 ps
     - +145.6 ps, +1.7 ps
   * - Register skew at SS, TT, FF
     - 26.2, 17.7, 16.4 ps
     - 16.9, 14.7, 18.0 ps
   * - Insertion delay at SS
     - 370.8 ps
     - 348.3 ps
   * - Hold buffers
     - 1,171
     - 268
   * - Wire length
     - 393,385 um
     - 398,050 um
   * - Power on the bench's workload, TT
     - 111.93 mW
     - 112.51 mW
   * - Static drop, worst rail
     - 1.15%
     - 1.15%

Power and drop are estimates from the SRAMs' typical-only views. The power
grows by 0.6 mW. The 870 spare cells do not switch, and the 138 spare
flops and the tree's 467 leaf buffers (compact-r3: 290) take the clock;
the split between them was not measured. FF
register skew is 18.0 ps against its 19 ps bound, 1.6 ps less margin than
compact-r3; the tree builder's result moved with every change of the
placement, and the SRAM taps are set for this placement by name.
