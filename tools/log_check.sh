#!/usr/bin/env bash
# ============================================================================
# log_check.sh - fail a layout run on unmatched constraints or parasitics
# ============================================================================
# laypnr, like OpenSTA, only warns where a name in a constraint matches
# nothing or an exception is left with an empty list. It also only warns
# where a parasitics file names nets or pins that the layout does not have,
# as a file extracted from another layout does.
log=$1
pattern='\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)'
if grep -E "$pattern" "$log"; then
    echo "$log: a constraint matches nothing" >&2
    exit 1
fi
spef_pattern='\[WARNING STA-[0-9]+\] [^ ]+\.spef: '
if grep -m 5 -E "$spef_pattern" "$log"; then
    echo "$log: the parasitics do not fit the layout" >&2
    exit 1
fi
exit 0
