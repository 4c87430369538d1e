#!/bin/bash
# ============================================================================
# check_log.sh : fails a layout log with unmatched constraints
# ============================================================================
# The router only warns where an SDC name matches nothing (STA-0363 and the
# like); the flow treats that as an error.
log=$1
[[ -s $log ]] || { echo "check_log: no log $log"; exit 1; }
if grep -E "\[WARNING (STA-0363|STA-0364|STA-0366|STA-0368|STA-0369|STA-0562)\]|not found\.|no match" "$log"; then
    echo "check_log: $log has constraints that match nothing"
    exit 1
fi
if grep -E "^\[ERROR" "$log"; then
    echo "check_log: $log has errors"
    exit 1
fi
