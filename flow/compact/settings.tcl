# Layout settings of the compact derivative of quartzite_sgm
# Read after flow/settings.tcl, they state only what differs from the base.

# Outline, fixed by hand
# The base's core of 33,179 um2 at 52% scales by 52/65 to about 26,540 um2. The base's rule,
# half as high as wide and rounded up to whole macro steps of eight rows, gives a die on
# either side of the derivative's area window for a 0.02% change of the estimate, since one
# step moves the die by about 507 um2. The core is 4,241 sites by 54 steps of eight rows,
# 2.16 um inside a 233.334 x 120.96 um die of 28,224 um2 at 1.93:1.
set core_utilization 65.8
set core_width 229.014
set core_height 116.640

# Regions
# At the base's region plan the array region holds the path units and the WTA at about 70%,
# over the placement density. The left-right path reads only the volume and keeps its
# recursion inside the unit, with no row buffer, so it is planned in the strip under the
# volume row, below the channels that it reads.
set region_units {
    north_band      {u_fill u_gate_fill u_out}
    west_strip      {u_regs u_region u_core_reset u_reg_reset}
    volume_channels {u_volume}
    under_volume    {u_path_lr}
    array           {u_path_tl u_path_t u_path_tr u_wta u_gate_path {}}
}

# Macro channels
# The channels are sized for each SRAM pin's flop and five hold buffers. The routed base put
# 233 hold buffers on the 1,986 data, address and enable inputs of its 14 SRAMs, about one
# for every eight, so the channels are planned at the placement density, which narrows the
# volume row by 3.4 um and gives that room to the array region.
set channel_density 0.62

# Spare cells
# The derivative's base layers are to serve a metal-only fix, so it carries spare groups on
# a 20 um grid, about one group for every 400 um2 of rows (see the specification's floorplan
# section). A group holds three scan flip-flops of the chains' type in place of two and a
# plain one: a plain flop would sit on no chain, and a scan flop serves as one. Every flop
# of a west-strip group in two is on the register clock, and each reset synchronizer and
# the register port's core-side handshake get two groups within 10 um. A spare flop hangs on
# the ungated leaf of its clock's nearest register once the tree stands. In the east of the
# array region every register is behind the array clock gate, and a spare flop there came
# 19 ps after the other registers at FF on a leaf 60 um away, so a group farther than 10 um
# from an ungated register of its clock gets no flops.
set spare_pitch 20.0
set spare_flop_reach 10.0
set spare_region_clocks {west_strip {core_clk reg_clk}}
set spare_targets {
    handshake  {u_regs.access* u_regs.request_taken* u_regs.core_ack*}
    core_reset {u_core_reset.u_sync.*}
    reg_reset  {u_reg_reset.u_sync.*}
}

# Scan chains by clock leaf
# compact-r3 padded 513 scan shift inputs for hold, where neighbours on a chain sat on
# leaves whose arrivals differ at FF. Once the tree stands, each chain keeps its flops and
# takes them leaf by leaf.
set scan_order_by_leaf 1

# SRAM clock branches
# The compact placement gave the tree builder 436 leaves where the base's recipe was tuned
# on 290. With the base's taps, two levels above the nearest leaf, the SRAM pins came 6 to
# 7 ps after the latest register at every corner. With the fastest flavour on their trunk
# and pin buffers, the row buffers of the north-east group, at the far end of the array
# clock gate's tree, still came up to 4 ps after it at FF, and they are tapped three
# levels up, as is the middle group's third, which then came 0.1 ps after it. Tapping all
# nine row buffers there loaded the gated tree's upper levels and spread the registers over
# 19.3 ps at FF, and tapping every SRAM there over 29 ps.
set sram_trunk_buffer BUFx12_ASAP7_75t_SL
set sram_pin_buffer BUFx12_ASAP7_75t_SL
set sram_clock_tap_overrides {u_path_tr.* 3 {u_path_tl.g_bank?\[2?\]*} 3}
