set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
# SRAM and block views
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
