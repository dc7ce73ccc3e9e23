# Parasitic extraction of a routed layout

source [file join [file dirname [info script]] settings.tcl]
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

# Read the layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $def

# Give the cuts the kit's resistance
# The technology LEF has none, so the kit's wire settings are the source. They are in
# kilohms, the database's in ohms.
set channel [open $platform_dir/setRC.tcl]
set cut_count 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
        incr cut_count
    }
}
close $channel
if {$cut_count == 0} {
    error "no cut resistance found in $platform_dir/setRC.tcl"
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
