lassign $argv top reference netlist hints clocks constants
set libraries [lrange $argv 6 end]

# Paths are relative to the job folder, where the checker runs.
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted [list $reference $reference.boxes]]"
puts "  - [quoted [list $netlist $reference.boxes]]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
puts "constants: {[join [lmap {name value} $constants {string cat "$name: $value"}] {, }]}"
if {$hints ne "-"} {
    puts "hints: [quoted [list $hints]]"
}
puts "threads: 8"
puts "budget_wall_s: 1200"
