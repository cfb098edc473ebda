# Reads a level's constraints on a stage database, as every stage does; the grade check runs it
# with GRADE unset, where the constraints must stop.
source [file join [file dirname [info script]] .. .. flow open_stage.tcl]
read_sdc $::env(STAGE_SDC)
puts "constraints read: $::env(STAGE_SDC)"
