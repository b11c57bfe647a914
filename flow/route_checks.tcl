# Checks of a routed stage

# Count a router report's markers by rule and layer
proc read_markers {path} {
    set markers {}
    if {![file exists $path]} { return $markers }
    set rule ""
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[regexp {^violation type: (.+)$} $line -> rule]} continue
        if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr markers "[string map {{ } _} $rule]/$layer" }
    }
    close $report
    return $markers
}

# Write a routed stage's checks: unrouted nets, router markers, and slack on extracted wires. The layout is saved
# before this, because extraction refuses a layout with shorts (RCX-0577), and that must leave the stage's
# results and a record that slack was not measured, not a failed stage.
proc write_checks {folder corners drc_report} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    set markers [read_markers $drc_report]
    set total 0
    set shorts 0
    dict for {key count} $markers {
        incr total $count
        if {[string match Short/* $key]} { incr shorts $count }
    }
    puts "Router markers: $total, shorts: $shorts, unrouted nets: $unrouted"
    file delete $folder/summary.txt

    set checks [open $folder/checks.txt w]
    puts $checks "unrouted $unrouted\nrouter_violations $total\nshorts $shorts"
    dict for {key count} $markers { puts $checks "marker $key $count" }

    if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
        puts "Extraction failed, routed slack not measured: $message"
        puts $checks "routed_slack unmeasured, extraction stopped ([string map {\n { }} $message])"
        close $checks
        return
    }
    report_corners $folder $corners
    puts $checks "routed_slack measured"
    close $checks
    exec cat $folder/summary.txt >> $folder/checks.txt
}
