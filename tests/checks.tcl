# Tests of the synthesis checks

set root [file dirname [file dirname [file normalize [info script]]]]
set cases $root/tests/cases
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set liberty {}
foreach flavor {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach path [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib*] {
            lappend liberty -liberty $path
        }
    }
}

set passed 0
set failed 0

# Run one check and compare its exit status and last line with the expected ones
proc expect {name status says command} {
    global passed failed
    puts "test $name"
    set code [catch {exec -ignorestderr tclsh {*}$command 2>@1} output options]
    set actual [expr {$code ? [lindex [dict get $options -errorcode] 2] : 0}]
    if {$actual eq ""} {
        set actual 1
    }
    regsub {\n?child process exited abnormally$} $output "" output
    puts $output
    set last [lindex [split [string trim $output] \n] end]
    if {$actual == $status && [string match $says $last]} {
        puts "ok: $name exited with $actual"
        incr passed
    } else {
        puts "FAIL: $name exited with $actual and '$last', expected $status and '$says'"
        incr failed
    }
}

expect slvt_over_limit 1 "FAIL: SLVT share 40.00% *" [list $root/scripts/check_vt_share.tcl \
    -netlist $cases/slvt_over_limit.v -top slvt_over_limit]
expect slvt_under_raised_limit 0 "PASS: *" [list $root/scripts/check_vt_share.tcl \
    -netlist $cases/slvt_over_limit.v -top slvt_over_limit -max_percent 45]
expect copies_shared 1 "FAIL: the copies share logic" [list $root/scripts/check_copies.tcl \
    -netlist $cases/copies_shared_flat.v -hierarchy $cases/copies_shared_hier.v -top copies_shared \
    {*}$liberty -copy u_primary -copy u_checker]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
