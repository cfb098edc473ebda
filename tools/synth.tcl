set split [lsearch -exact $argv --]
lassign [lrange $argv 0 3] top output sdc threads
set boxes [lrange $argv 4 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $output

# LIBRARIES
# LVT first: it sets the units and is the main flavour. SRAM views last.
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
# Plain rising flops with QN only, so each has a scan twin (SDFH) for the swap after the floorplan.
# Clock gates come from the RTL wrapper alone, as nothing infers them here.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}
# Cells kept out of one level only (SYNTH_DONT_USE, set per level by the flow).
if {[info exists ::env(SYNTH_DONT_USE)] && [string trim $::env(SYNTH_DONT_USE)] ne ""} {
    set_dont_use [split [string trim $::env(SYNTH_DONT_USE)]]
    puts "kept out of this level: $::env(SYNTH_DONT_USE)"
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
read_rtl -top $top {*}[concat {*}[lmap box $boxes {list -blackbox $box}]] {*}$sources

# Registers keep their names and their stored polarity, so the RTL check can pair them.
set_reset_inputs [split $::env(SYNTH_RESETS)]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# TIE CELLS OF THE RTL
# The revision byte's ties stay in pairs, the unused one with its output open, and each used one
# drives its reader without buffers. Without dont_touch the constants fold into the read
# multiplexer and the open ties go, so a metal revision could not change the byte.
set rtl_ties {}
foreach cell [get_cells -hierarchical *] {
    if {[string match TIE* [get_property $cell ref_name]]} {
        lappend rtl_ties $cell
    }
}
if {[llength $rtl_ties]} {
    set_dont_touch $rtl_ties
    set tie_nets [get_nets -of_objects [get_pins -of_objects $rtl_ties]]
    set_dont_touch [lmap net $tie_nets {expr {[llength [get_pins -of_objects $net]] > 1 ? $net : [continue]}}]
    puts "tie cells of the RTL kept: [llength $rtl_ties]"
}

set_thread_count $threads

# Synthesis aims below the period to leave room for the scan swap, placement and the clock tree.
set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $output/stages
write_netlist $output/$top.v

report_cell_usage > $output/cells.rpt
report_checks -path_count 20 > $output/paths.rpt
report_wns > $output/wns.rpt
report_tns >> $output/wns.rpt

# SLVT SHARE
set counts [dict create L 0 R 0 SL 0]
set total 0
set channel [open $output/$top.v r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
close $channel
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set limit 32
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set limit $::env(SLVT_LIMIT_PCT)
}
set summary [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%, limit %s%%)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
set channel [open $output/flavours.rpt w]
puts $channel $summary
close $channel
puts $summary
if {$share > $limit} {
    error "SLVT share $share% is over $limit%"
}
