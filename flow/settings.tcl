# Layout settings of quartzite_sgm

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set design_top quartzite_sgm
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
set macro_liberty {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_liberty $platform_dir/lib/NLDM/$master.lib
}

# Liberty by corner
# The first file read sets the units (ps, fF), so the macros' own views, in ns, come last.
array set corner_tag {ss SS ff FF tt TT}
foreach corner {ss ff tt} {
    set liberty($corner) {}
    set tag $corner_tag($corner)
    foreach vt $vt_flavors {
        foreach name [list INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                          AO_${vt}VT_${tag}_nldm_211120.lib.gz OA_${vt}VT_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            lappend liberty($corner) $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    lappend liberty($corner) {*}$macro_liberty
}

# Clock gates without arc conditions
# The kit's ICG cells give their clock arc a condition on ENA and SE, and the timer then
# passes no edge through a gate whose SE is held at 1, as in the shift mode, which leaves
# the registers behind it untimed. The stages read run-time copies of the SEQ files
# without that condition, under build/liberty.
proc liberty_without_gate_conditions {file folder} {
    file mkdir $folder
    set copy [file join $folder [file tail $file]]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
        error "no clock gate arc condition found in $file"
    }
    set temporary $copy.[pid]
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $copy
    return $copy
}

set liberty_copies [file normalize build/liberty]
foreach corner {ss ff tt} {
    set files {}
    foreach file $liberty($corner) {
        if {[string match *_SEQ_* [file tail $file]]} {
            set file [liberty_without_gate_conditions $file $liberty_copies]
        }
        lappend files $file
    }
    set liberty($corner) $files
}

# Cells that repair may not pick
# Flops without a scan twin, latches and clock gates come only from the RTL; scan flops
# come only from the swap after the floorplan.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFLx*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICGx*_ASAP7_75t_*
    *x1p*_ASAP7* *xp33_ASAP7*
}

# Routing layers
# Clock nets stay on M5 and the M4 below it, as the tree is priced on M5.
set signal_layers M2-M7
set clock_layers M4-M5

# Floorplan
set site asap7sc7p5t
set core_utilization 52.0

# Outline, fixed at RTL freeze
# The first placement at 24 disparities sized the core at 52% for its cells, taps and
# macros, at half as high as wide, in whole macro steps of rows and whole sites.
set core_width 256.014
set core_height 129.600
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Macro channels
# Each SRAM input gets its flop and room for this many hold buffers, each output its flop,
# at the channel density below.
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set pin_flop_cell SDFHx1_ASAP7_75t_R
set channel_density 0.5
set macro_halo 1.08

# Pin edge of each macro on an M5 track (offset, pitch)
# The SRAM pins on M4 are reached by vias from M5. With the track inside a pin rather than
# on its outer edge, the via's M4 enclosure crowds the macro's own M4 supply rails, and the
# densely pinned row buffers were left with 1,300 spacing violations.
set macro_pin_track {0.012 0.048}

# Regions of the floorplan and the units planned in each
# The north band runs under the north pins, the west strip beside the west pins, the volume
# channels between the volume SRAMs, the strip under the volume row below them, and the
# array region east of the volume row, around the row buffers. The floorplan stage measures
# each region's free rows, adds the area of its units (flops at their scan size) and of its
# taps, and stops when that planned density exceeds the placement density. The top level's
# own cells join units that meet in the array region, and count there.
set region_units {
    north_band      {u_fill u_gate_fill u_out}
    west_strip      {u_regs u_region u_core_reset u_reg_reset}
    volume_channels {u_volume}
    under_volume    {}
    array           {u_path_lr u_path_tl u_path_t u_path_tr u_wta u_gate_path {}}
}

# Spare cells, a group on each point of a grid of this pitch in um over every region, or none
# A region's flops take its clocks in turn, group by group, and the core clock elsewhere.
# Targets are flops matched by name, each to get this many groups within this distance.
set spare_pitch {}
set spare_group {
    scan_flop SDFHx1_ASAP7_75t_R 3
    nand2     NAND2xp5_ASAP7_75t_R 2
    nor2      NOR2xp67_ASAP7_75t_R 2
    inv       INVx1_ASAP7_75t_R 2
    buf       BUFx2_ASAP7_75t_R 2
    aoi21     AOI21xp5_ASAP7_75t_R 1
    oai21     OAI21xp5_ASAP7_75t_R 1
    xor2      XOR2xp5_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group_rows 2
# Farthest a group may lie from an ungated register of its clock and still get flops, in um
set spare_flop_reach {}
set spare_region_minimum 2
set spare_region_clocks {}
set spare_targets {}
set spare_target_groups 2
set spare_target_distance 10.0
# A planned group counts as near a target only this much inside the distance, in um, since
# legalization moved one from 9.9 to 10.1 um
set spare_target_shift 2.0

# Macros of the volume slots and the row buffers
# The row buffers of each downward path stand as one row against the east edge, the paths
# stacked from the south edge (east_stack), or as groups side by side along the south edge
# under the volume row, west to east in the order given (south_row).
set volume_master fakeram_256x128
set row_buffer_master fakeregfile_128x64
set row_buffer_layout east_stack
set row_buffer_groups {}

# Bands of logic around the macros, sized from their units at this density
set band_density 0.5
set north_band_minimum 10.8
set west_strip_minimum 8.64

# Pins, north edge from west to east and west edge from north to south
set north_pin_layer M5
set west_pin_layer M4
set pin_edge_margin 4.32
set north_west_half {cin_valid cin_ready}
for {set bit 0} {$bit < 112} {incr bit} {
    lappend north_west_half "cin_data\[$bit\]"
}
set north_east_half {res_valid res_ready}
for {set bit 0} {$bit < 144} {incr bit} {
    lappend north_east_half "res_data\[$bit\]"
}
set west_pins {reg_clk reg_rst_n reg_req reg_write}
foreach {bus high} {reg_addr 7 reg_wdata 31} {
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend west_pins "$bus\[$bit\]"
    }
}
lappend west_pins reg_ack
for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend west_pins "reg_rdata\[$bit\]"
}
lappend west_pins core_clk core_rst_n scan_en scan_mode
foreach bus {scan_in scan_out} {
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend west_pins "$bus\[$bit\]"
    }
}

# Power grid
# Rails on M1 and M2, a mesh up to M9 with the block pins on the M9 straps, and M5 straps
# over every SRAM, whose supply pins run on M4. M8 and M9 carry no signals, so their straps
# are as dense as M7's; at twice the pitch the corner under the row buffers dropped 2.9%.
set power_net VDD
set ground_net VSS
set grid_straps {
    M5 0.12  5.4  0.6
    M6 0.288 5.4  0.6
    M7 0.544 10.8 1.2
    M8 1.6   10.8 2.4
    M9 1.6   10.8 2.4
}
set grid_pin_layer M9
set macro_grid_strap {M5 0.12 2.16 0.54}
# The core straps stop this far from a macro, inside the row halo, so that the rails at the
# halo's edge still get vias.
set macro_grid_halo 0.54
# The default via arrays of the grid break the cut spacing above M6.
set grid_cut_pitch(M6,M7) 0.078
set grid_cut_pitch(M8,M9) 0.114

# Placement
# The delay cells are kept for hold repair after the clock tree; placement's own repair
# would otherwise pick them as slow buffers.
set place_density 0.62
set place_dont_use {HB*_ASAP7_75t_*}
set chain_clocks {core_clk 7 reg_clk 1}
set synchronizer_patterns {*u_core_reset* *u_reg_reset* *sync*}
# Reset synchronizers, whose first stages only set_max_delay times from the reset ports
# The register port's core side has its own synchronizer of reg_rst_n.
set reset_synchronizers {u_core_reset.u_sync u_reg_reset.u_sync u_regs.u_reg_reset_sync}
set port_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
# Stitch the chains again once the tree stands, leaf by leaf
set scan_order_by_leaf 0
set place_congestion_report 1

# Clock tree
# The tree is priced on M5, where it is routed, rather than at the platform's average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20.0

# SRAM clock taps, in tree levels above the leaves
# One level puts the SRAM pins on the leaves' parent net, two on the net above it. The
# buffer beside each pin is the largest clock buffer, because with the leaves' BUFx8 the
# far row buffers came 2 ps after the latest flip-flop at FF.
set sram_clock_tap_levels 2
# Levels for the SRAMs whose names match a pattern, the first match counting
set sram_clock_tap_overrides {}
set sram_pin_buffer BUFx12_ASAP7_75t_L
# Master of a clock gate that clocks only SRAMs, or the RTL's own
set sram_gate_cell {}
# The trunk buffer at the tap is a copy of the tap's own driver, or this master
set sram_trunk_buffer {}
# Farthest that a trunk runs to an SRAM clock gate without a repeater, in um, or no limit
set sram_trunk_reach {}
# Window of an SRAM clock gate's pins, in ps before the latest register and of lead on the
# earliest, into which its trunk is moved along the tree, or none
set sram_gate_window {}
# Share of an SRAM's data inputs that may miss hold on placement wires before its gate's
# trunk moves up a level inside the window, or none
set sram_gate_hold_share {}
# Master of the pads ahead of such a trunk, or none, and the most pads on one trunk
set sram_trunk_pad_cell {}
set sram_trunk_pad_limit 4

# Timing repair
# Setup repair keeps the margin that the 1.0 GHz revision needs, so that its timing ECO
# stays small. The hold margin lies just under zero, because at zero the repair also pads
# ends that meet hold narrowly (1,825 buffers at global route on 1,690 such ends). An end
# that misses is aimed 5 ps past zero, for the difference between estimated and
# extracted wires.
set setup_margin 40.0
set hold_margin -0.1
set hold_beyond 5.1

# Clock tree evened out by flavours on the extracted wires
# The most passes in each direction, or none. On the base's routed tree a flavour step moved
# a cell's registers by up to 2.6 ps at FF and 9.2 ps at SS to the faster side, and by up
# to 5.5 ps and 15.1 ps to the slower; each step below is the least room that a cell's
# registers need for one, in ps. A branch that clocks SRAMs alone takes a faster flavour
# while its pins come within the last two of the clock's latest register, since an SRAM pin
# may come no later than that register. Faster cells may leave the registers spread over
# this much at SS (late arrivals), under the specification's bound of 55 ps.
set clock_even_passes 8
# Directions of the passes in turn
set clock_even_order {faster slower faster slower}
set clock_even_steps {faster 3.0 faster_ss 10.0 slower 6.0 slower_ss 15.5 sram 3.0 sram_ss 10.0}
set clock_even_ss_spread 42.0
# Latest arrival at SS (late) up to which slower cells may take registers, within that
# spread, or none to keep the latest where it stands
set clock_even_ss_latest {}

# Hold margin on extracted wires after routing
# With sign-off's extraction the flow read the worst hold end 0.75 ps above sign-off on the
# same layout, and the wires of the buffers added here are routed after their repair, so
# ends under this margin are padded once the routes stand.
set routed_hold_margin 2.0

# Routing
# Global routing keeps room on the lower layers for the detailed router's pin access.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Final views
# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the
# extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# A derivative's settings, read after the base's, state only what differs from them
# Every script that reads these settings, the extraction's among them, reads the derivative's.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) {
        source $file
    }
}
