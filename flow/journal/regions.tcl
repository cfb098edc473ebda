source $::env(PRODUCT_PADDING_TCL)

# DRAIN FIFO IN THE COLUMN
# The drain FIFO takes the 256-bit word from the banks' return mux in the column and feeds the
# drain data register. Left to itself the placer splits the FIFO between the column and the
# east arm, so the word and the FIFO's read data both pass the arm's 17 um mouth on top of the
# drain port nets, and the mouth overflows. The FIFO, its read mux and the data register are
# kept together in a region of the column beside the arm, and only the port nets enter the arm.
# The placer closes a region to all other cells, so it is sized for its own cells at 45%.
set block [ord::get_db_block]
if {[$block findRegion drain_fifo] eq "NULL"} {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match {u_drain.u_fifo.*} [$inst getName]] || [string match {u_drain.dr_data*} [$inst getName]]} {
            dict set members $inst 1
        }
    }

    # read mux: the logic in front of the data register, up to the FIFO's own registers
    set front {}
    foreach inst [dict keys $members] {
        if {[string match {u_drain.dr_data*} [$inst getName]]} {
            lappend front [[$inst findITerm D] getNet]
        }
    }
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[dict exists $members $inst] || [$master isBlock] || [$master isSequential]} continue
            dict set members $inst 1
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend next [$pin getNet]
                }
            }
        }
        set front $next
    }

    set area 0.0
    foreach inst [dict keys $members] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth] + 2 * 54) * [$master getHeight]}]
    }

    # column edge of the east banks and the arm between them
    set die [$block getDieArea]
    set east [$die xMax]
    set arm_low 0
    set arm_high [$die yMax]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < [$die xMax] / 2} continue
        set east [expr {min($east, [$box xMin])}]
        if {[$box yMin] == [$die yMin]} {
            set arm_low [$box yMax]
        } else {
            set arm_high [$box yMin]
        }
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set right [expr {$east - 20 * $dbu}]
    set width [expr {30 * $dbu}]
    set height [expr {round($area / 0.45 / $width)}]
    set centre [expr {($arm_low + $arm_high) / 2}]
    set region [odb::dbRegion_create $block drain_fifo]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$right - $width}] [expr {$centre - $height / 2}] $right [expr {$centre + $height / 2}]
    set group [odb::dbGroup_create $region drain_fifo]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts [format "drain FIFO: %d cells in a region of %.1f x %.1f um" [dict size $members] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
