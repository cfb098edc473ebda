#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: make_product_platform.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv kit output

# PRODUCT RULES
# One track in four is kept free for the chip's own routing. The dropped tracks are
# those of index 0 modulo 4, counted from the die corner, on the preferred direction.
set reserved_layers {M6 M7}
set reserved_period 4
set clock_layers(bank) {M5 M6}
set clock_layers(top) {M6 M7}
set padding_sites 1
set padding_min_signal_pins 5
set vt_tags {L R SL}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# COPY OF THE KIT
file delete -force $output
file mkdir [file dirname $output]
file copy $kit $output

# TRACKS
set tech [read_file $kit/lef/asap7_tech_1x_201209.lef]
foreach layer $reserved_layers {
    if {![regexp "\nLAYER $layer\\s*\n\\s*TYPE ROUTING\\s*;\\s*\n\\s*DIRECTION (\\w+)" $tech -> direction($layer)]} {
        error "no direction for $layer in the technology LEF"
    }
}

set tracks {}
foreach line [split [read_file $kit/openRoad/make_tracks.tcl] \n] {
    if {![regexp {^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)} \
            $line -> layer x_offset x_pitch y_offset y_pitch] || $layer ni $reserved_layers} {
        lappend tracks $line
        continue
    }
    if {$direction($layer) eq "HORIZONTAL"} {
        set offset $y_offset
        set pitch $y_pitch
        set axis y
    } else {
        set offset $x_offset
        set pitch $x_pitch
        set axis x
    }
    set reserved($layer) [list $axis $offset [expr {$pitch * $reserved_period}] $pitch]

    # Preferred direction: three patterns at four times the pitch leave out every fourth track.
    for {set index 1} {$index < $reserved_period} {incr index} {
        set shifted [format %.3f [expr {$offset + $index * $pitch}]]
        set coarse [format %.3f [expr {$pitch * $reserved_period}]]
        if {$axis eq "y"} {
            lappend tracks "make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $shifted -y_pitch $coarse"
        } else {
            lappend tracks "make_tracks $layer -x_offset $shifted -x_pitch $coarse -y_offset $y_offset -y_pitch $y_pitch"
        }
    }
}
foreach layer $reserved_layers {
    if {![info exists reserved($layer)]} {
        error "the kit's make_tracks.tcl has no line for $layer"
    }
}
write_file $output/openRoad/make_tracks.tcl "[join $tracks \n]\n"

# PADDED MASTERS
# Flops come from the sequential Liberty (an ff group), pin counts from the cell LEF.
set flops {}
foreach vt {LVT RVT SLVT} {
    set cell ""
    foreach line [split [read_file $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*ff\s*\(} $line]} {
            lappend flops $cell
        }
    }
}

set padded {}
foreach tag $vt_tags {
    set master ""
    set count 0
    set use SIGNAL
    foreach line [split [read_file $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            set count 0
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line]} {
            set use SIGNAL
        } elseif {[regexp {^\s+USE\s+(\w+)} $line -> word] && $master ne ""} {
            set use $word
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $master ne ""} {
            if {$name eq $master} {
                if {$master in $flops || $count >= $padding_min_signal_pins} {
                    lappend padded $master
                }
                set master ""
            } elseif {$use ni {POWER GROUND}} {
                incr count
            }
        }
    }
}
set padded [lsort -unique $padded]
if {[llength $padded] == 0} {
    error "no padded masters found"
}
write_file $output/product/padded_masters.txt "[join $padded \n]\n"
write_file $output/product/padding.tcl \
    "set_placement_padding -masters {$padded} -left $padding_sites -right $padding_sites\n"

# RULES FOR THE FLOW AND THE CHECKS
set rules {}
foreach layer $reserved_layers {
    lassign $reserved($layer) axis offset period pitch
    append rules "set product_reserved($layer) {$axis $offset [format %.3f $period] $pitch}\n"
}
foreach level {bank top} {
    append rules "set product_clock_layers($level) {$clock_layers($level)}\n"
}
append rules "set product_padding_sites $padding_sites\n"
append rules "set product_padded_masters \[list {*}{$padded}\]\n"
write_file $output/product/rules.tcl $rules

# GLOBAL ROUTING LAYERS
# The clock takes only its trunk layers; sinks below are reached by via stacks.
write_file $output/fastroute.tcl [string cat \
    "source \$::env(PLATFORM_DIR)/product/rules.tcl\n" \
    "set clock_layers \$product_clock_layers(\$::env(PRODUCT_LEVEL))\n" \
    "set_global_routing_layer_adjustment \$::env(MIN_ROUTING_LAYER)-\$::env(MAX_ROUTING_LAYER) 0.25\n" \
    "set_routing_layers -signal \$::env(MIN_ROUTING_LAYER)-\$::env(MAX_ROUTING_LAYER)\n" \
    "set_routing_layers -clock \[lindex \$clock_layers 0\]-\[lindex \$clock_layers end\]\n"]

# CLOCK WIRE ESTIMATE
set rc [read_file $kit/setRC.tcl]
append rc "\n# clock estimate on the lower trunk layer of the level\n"
append rc "if {\[info exists ::env(PRODUCT_LEVEL)\]} {\n"
append rc "  source \$::env(PLATFORM_DIR)/product/rules.tcl\n"
append rc "  set_wire_rc -clock -layer \[lindex \$product_clock_layers(\$::env(PRODUCT_LEVEL)) 0\]\n"
append rc "}\n"
write_file $output/setRC.tcl $rc

# PLATFORM SETTINGS
set config [read_file $kit/config.mk]
append config {
# PRODUCT RULES
export PRODUCT_LEVEL ?= bank
export PRODUCT_RULES_TCL = $(PLATFORM_DIR)/product/rules.tcl
export PRODUCT_PADDING_TCL = $(PLATFORM_DIR)/product/padding.tcl
export MIN_CLK_ROUTING_LAYER = $(if $(filter top,$(PRODUCT_LEVEL)),M6,M5)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
}
write_file $output/config.mk $config

puts "product platform: $output"
puts "reserved tracks: [join [lmap layer $reserved_layers {list $layer {*}$reserved($layer)}] {, }]"
puts "padded masters: [llength $padded]"
