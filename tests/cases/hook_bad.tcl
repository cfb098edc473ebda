# Runs one flow hook on a broken copy of a stage database and passes only if the hook stops.
# STAGE_DB is the database, HOOK the hook, HOOK_BREAK the case that breaks the database, and
# HOOK_EXPECT the text that the hook's error must hold.
foreach name {STAGE_DB HOOK HOOK_BREAK HOOK_EXPECT} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
source $::env(HOOK_BREAK)
# The flow sources a hook inside a procedure, so it runs here in one as well.
proc run_hook {} {
    source $::env(HOOK)
}
if {[catch run_hook message]} {
    puts "hook stopped: $message"
    if {[string first $::env(HOOK_EXPECT) $message] >= 0} {
        puts PASS
        exit 0
    }
    puts "FAIL: the hook stopped for another reason"
    exit 1
}
puts "FAIL: the hook ran to its end on the broken database"
exit 1
