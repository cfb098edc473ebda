set flat_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set flat_check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks/flat"}]
set flat_script_dir [file dirname [file normalize [info script]]]

proc flat_fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc flat_extracted {} {
    expr {[info exists ::env(TOP_SPEF)] && [info exists ::env(BANK_SPEF)]}
}

# VIEWS OF EACH LEVEL
# Each database needs a session of its own, so the same program is started once a level.
proc export_views {} {
    foreach name {TOP_DB BANK_DB PLATFORM_DIR} {
        if {![info exists ::env($name)]} {
            flat_fail "$name is not set"
        }
    }
    if {[flat_extracted]} {
        foreach name {TOP_SPEF BANK_SPEF} {
            if {![file exists $::env($name)]} {
                flat_fail "no parasitics $::env($name)"
            }
        }
        set ::env(NO_ESTIMATE) 1
    }
    foreach {level variable} {journal TOP_DB journal_bank BANK_DB} {
        set ::env(STAGE_DB) $::env($variable)
        set ::env(VIEW_DIR) $::flat_check_dir/$level
        file delete -force $::env(VIEW_DIR)
        set log $::flat_check_dir/$level.log
        file mkdir $::flat_check_dir
        if {[catch {exec [info nameofexecutable] -exit -no_splash -threads 2 \
                $::flat_script_dir/level_views.tcl > $log 2>@1}]} {
            flat_fail "views of $level: [lindex [split [string trim [exec tail -1 $log]] \n] end]"
        }
        set channel [open $::env(VIEW_DIR)/clock_tree.txt r]
        lassign [gets $channel] buffered direct
        close $channel
        dict set ::flat_tree $level [list $buffered $direct]
    }
}

# A level has its clock tree once no clock pin hangs on clk without a buffer.
proc clock_tree_state {} {
    set missing {}
    dict for {level counts} $::flat_tree {
        lassign $counts buffered direct
        if {$direct || !$buffered} {
            lappend missing "$level ($direct of [expr {$buffered + $direct}] clock pins unbuffered)"
        }
    }
    return $missing
}

# Runs this script again for one corner and mode and returns the lines it marks RESULT.
proc run_child {script corner mode} {
    set ::env(FLAT_CORNER) $corner
    set ::env(SIGNOFF_MODE) $mode
    set log $::flat_check_dir/[file rootname [file tail $script]]_${mode}_$corner.log
    set status [catch {exec [info nameofexecutable] -exit -no_splash -threads 2 $script > $log 2>@1}]
    set results {}
    set channel [open $log r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^RESULT (.*)$} $line -> result]} {
            lappend results $result
        }
    }
    close $channel
    if {$status || ![llength $results]} {
        flat_fail "$mode at $corner ended without results, see $log"
    }
    return $results
}

# LOADING ONE CORNER
proc load_flat {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach vt {LVT SLVT RVT} {
        foreach group $groups {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    # The SRAM views are typical only; the SDC derates them at both corners.
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib

    read_verilog $::flat_check_dir/journal_bank/netlist.v
    read_verilog $::flat_check_dir/journal/netlist.v
    link_design journal

    # PARASITICS
    # Extracted files are taken once TOP_SPEF and BANK_SPEF are both set, placement estimates before.
    if {[flat_extracted]} {
        read_spef $::env(TOP_SPEF)
        foreach bank $::flat_banks {
            read_spef -path $bank $::env(BANK_SPEF)
        }
        set ::flat_parasitics "extracted ([file tail $::env(TOP_SPEF)], [file tail $::env(BANK_SPEF)])"
    } else {
        read_spef $::flat_check_dir/journal/estimate.spef
        foreach bank $::flat_banks {
            read_spef -path $bank $::flat_check_dir/journal_bank/estimate.spef
        }
        set ::flat_parasitics "ESTIMATE from placement"
    }

    # Nets that cross a bank's edge keep only the driver's side of their parasitics.
    set ::flat_unannotated 0
    with_output_to_variable annotation {report_parasitic_annotation}
    regexp {Found (\d+) unannotated drivers} $annotation -> ::flat_unannotated

    # Port budgets count from the tree's mean arrival, as in sign-off, whenever clocks are propagated.
    set ::clock_tree_built [expr {![info exists ::env(FLAT_PROPAGATED)] || $::env(FLAT_PROPAGATED)}]
    set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/journal.sdc"}]
    read_sdc $sdc
}
