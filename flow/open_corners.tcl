# Libraries of the corners in STAGE_CORNERS, then the stage database. A single corner is read
# without define_corners, so that a timing view sees only its own corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners $::env(STAGE_CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                       OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz} {
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_[subst $group]
        }
    }
    # SRAM and block views, and views of one corner in STAGE_LIBS_<corner>
    foreach lib $::env(STAGE_LIBS) {
        read_liberty {*}$scope $lib
    }
    if {[info exists ::env(STAGE_LIBS_$corner)]} {
        foreach lib $::env(STAGE_LIBS_$corner) {
            read_liberty {*}$scope $lib
        }
    }
}

read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
