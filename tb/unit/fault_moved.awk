# ============================================================================
# fault_moved.awk : every figure one cycle later, and flagged
# ============================================================================

# Usage: awk -f fault_moved.awk NOMINAL_LOG FAULT_LOG
# Each MEASURE figure of the nominal run must come back one cycle larger in
# the run with an extra stage, with the bench's error naming that value.

FNR == NR {
    if ($1 == "MEASURE")
        wanted[$2] = $3 + 1
    next
}

$1 == "MEASURE" {
    got[$2] = $3
}

/ measured [0-9]+ cycles, specified / {
    for (name in wanted)
        if (index($0, name " measured " wanted[name] " cycles, specified "))
            flagged[name] = 1
}

END {
    figures = 0
    bad = 0
    for (name in wanted) {
        figures++
        if (!(name in got)) {
            print "fault: " name " not measured"
            bad = 1
        } else if (got[name] != wanted[name]) {
            print "fault: " name " measured " got[name] " cycles, " wanted[name] " expected"
            bad = 1
        } else if (!(name in flagged)) {
            print "fault: " name " measured " got[name] " cycles without an error"
            bad = 1
        } else {
            print "fault: " name " moved to " got[name] " cycles and failed"
        }
    }
    if (figures == 0) {
        print "fault: the nominal run printed no figure"
        bad = 1
    }
    exit bad
}
