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
# The top-right path's gates lie 108 um from the array clock gate, and its SRAMs came 4 ps
# after the latest register at FF, 54 ps of it on the trunk's wire and the gate.
set sram_trunk_reach 80.0

# Leaves of the clock tree evened out on the routed wires
# In the first routed layout the registers behind the array clock gate came up to 20 ps
# after the WTA's gated banks at FF, over the 19 ps bound. A second layout spread them over
# 29 ps, and one pass of flavours brought that only to 23 ps.
set clock_leaf_window 17.0
set clock_leaf_passes 3

# Power recovery after routing
# Every path through a changed cell keeps this setup slack at SS, because the 1.0 GHz timing
# ECO later takes the period's difference from every path.
set recovery_setup_floor 50.0
set recovery_eco_step 41.7
# Hold at FF keeps a margin for the flow's reading above sign-off's (0.75 ps on the base).
# With hold only kept positive, the first recovered layout ended at 0.7 ps. At the routed
# margin of 2 ps, two SRAM inputs at 1.9 ps before recovery fell to 1.3 ps through their
# neighbours' new wires, with no change of their own to take back.
set recovery_hold_floor 1.0
# An end under the floor with no change to take back is padded this far over it
set recovery_hold_pad 1.0
# Aim recovery this far over the floor
# The router's recovery pass overshoots its aim and then takes back every change. On the
# first routed layout, aimed 2 or 10 ps over the floor, it ended at 49.7 ps and kept
# nothing; aimed 20 ps over, it kept 3,766 changes and ended at 67.4 ps.
set recovery_setup_guard 20.0
set recovery_undo_rounds 4

# Limits of the project's clock tree check, as the clock-tree target gives them
set recovery_clock_skew_limits {ss:55 tt:33 ff:19}
set recovery_clock_latency_share 40
set recovery_clock_sram_lead 100
