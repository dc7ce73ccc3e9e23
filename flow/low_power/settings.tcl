# Layout settings of the low-power revision of quartzite_sgm
# Read after flow/settings.tcl, they state only what differs from the base.

# Scan chains by clock leaf
# Once the tree stands, each chain keeps its flops and takes them leaf by leaf, as in the
# compact derivative, which cut the scan shift hold buffers there from 513 to 18.
set scan_order_by_leaf 1

# SRAM clock branches
# Each SRAM clock pin passes a clock gate, a stage that the base's branch lacks. In the
# first placement the volume gate, an ICGx2 hung two levels up, reached its SRAM 68 ps after
# the request flip-flops at FF, and the row buffers came 51 ps after the path registers,
# which took 2,050 hold buffers on the SRAM inputs. The gates take the fastest flavour and a
# stronger drive, and the trunk and pin buffers the fastest flavour. The gates start higher
# than the base's SRAMs, the volume gates three levels above their nearest leaf and the
# row-buffer gates at the root of the array clock's three-level tree, and each trunk then
# moves along its branch until its SRAMs come at least 8 ps before the latest register and
# lead the earliest by at most 70 ps, at SS and at FF. Counted in levels alone, the taps
# left one slot 70 ps early and another 12 ps late as the tree changed between placements.
set sram_gate_cell ICGx4_ASAP7_75t_SL
set sram_trunk_buffer BUFx12_ASAP7_75t_SL
set sram_pin_buffer BUFx12_ASAP7_75t_SL
set sram_clock_tap_overrides {
    u_path_*.u_gate_*  4
    u_volume.*         3
}
set sram_gate_window {8.0 70.0}
# Trunks judged by the hold of their own SRAMs' inputs
# In run low-power-1 the window alone took the volume slots 0 and 1 two levels down, since
# one level up they led the earliest register by 107 ps at SS. Routed, their SRAMs came 4 ps
# after the mean of the request flip-flops that feed them at FF, and those of slots 2 and
# 3 only 19 ps before, against the SRAMs' 48 ps hold time, so their write data took most of
# the revision's 1,000 hold buffers (the base has 567). A trunk whose SRAMs see more than a
# tenth of their data inputs miss hold on placement wires now moves up a level, and where
# that level leads too far it stays there behind LVT buffers, the register tree's flavour,
# one more each round until it no longer does. In run low-power-2 the volume SRAMs so came
# 24 to 34 ps before their request flip-flops at FF, and the hold buffers fell to 265.
set sram_gate_hold_share 0.1
set sram_trunk_pad_cell BUFx4_ASAP7_75t_L
# The top-right path's gates lie 108 um from the array clock gate, and its SRAMs came 4 ps
# after the latest register at FF, 54 ps of it on the trunk's wire and the gate.
set sram_trunk_reach 80.0

# Clock tree evened out on the extracted wires
# The volume slots' request registers behind their SRAM gates, which take the fastest
# flavour, come last at FF and among the first at SS, so no flavour below those gates brings
# them in, and the rest of the tree is taken later instead, slower passes first. Its latest
# arrival at SS may rise to 380 ps (late), some 355 ps midway, under the 400 ps insertion
# bound at 1.0 GHz, and its registers may spread over 50 ps at SS (late), some 45 ps midway,
# under the bound of 55 ps. With the base's order and 42 ps, the routed low-power tree kept
# 17.9 ps of register skew at FF; with these, 15.7 ps.
set clock_even_order {slower faster slower faster}
set clock_even_ss_spread 50.0
set clock_even_ss_latest 380.0
