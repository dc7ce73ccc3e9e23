# Layout settings of the 16-disparity derivative
# Read after flow/settings.tcl and the low-power revision's settings, they state only what
# differs from them.

set design_top quartzite_sgm_d16

# Macros
# The volume slots take fakeram_256x64, whose views replace fakeram_256x128's in every corner.
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set volume_master fakeram_256x64
set macro_lefs [lmap master $macro_masters {file join $platform_dir lef $master.lef}]
set macro_liberty [lmap master $macro_masters {file join $platform_dir lib NLDM $master.lib}]
foreach corner {ss ff tt} {
    set liberty($corner) [concat [lsearch -all -inline -not -glob $liberty($corner) */fake*] $macro_liberty]
}

# Outline, fixed at RTL freeze
# The base's rule on the derivative's first synthesis: cells, scan growth, taps and macros
# at 52% of the core, half as high as wide, rounded up to whole steps of eight rows and
# whole sites. That is 3,858 sites by 50 steps.
set core_width 208.332
set core_height 108.000

# Row-buffer groups
# Under a 108 um core the three groups of 33.6 um no longer stack at the east edge. They
# stand along the south edge under the volume row instead, each group's two SRAMs facing a
# channel of their own, so that each path sits between the pixel bus above it and its own
# row buffers below.
set row_buffer_layout south_row
set row_buffer_groups {u_path_tl u_path_t u_path_tr}

# Regions
set region_units {
    north_band      {u_fill u_gate_fill u_out}
    west_strip      {u_regs u_region u_core_reset u_reg_reset}
    volume_channels {u_volume}
    under_volume    {u_path_tl u_path_t u_path_tr}
    array           {u_path_lr u_wta u_gate_path {}}
}
