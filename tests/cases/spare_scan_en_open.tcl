# Bad input of the spare-cell hook: the scan_en port has no net, so the spare flops and clock
# gates have no test enable to take.
set term [$block findBTerm scan_en]
puts "disconnected port [$term getName]"
$term disconnect
