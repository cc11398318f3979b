#!/usr/bin/env bash
# ============================================================================
# log_check.sh - fail a layout run on unmatched constraints
# ============================================================================
# laypnr, like OpenSTA, only warns where a name in a constraint matches
# nothing or an exception is left with an empty list.
log=$1
pattern='\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)'
if grep -E "$pattern" "$log"; then
    echo "$log: a constraint matches nothing" >&2
    exit 1
fi
exit 0
