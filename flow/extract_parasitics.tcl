foreach lef $::env(STAGE_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would be extracted at
# 0 ohm. Each cut takes the platform's via value instead (kohm there, ohm here).
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
