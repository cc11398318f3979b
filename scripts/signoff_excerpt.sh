#!/bin/sh
# signoff_excerpt.sh - short excerpt of the log of one make signoff
#
#   sh scripts/signoff_excerpt.sh RUN COMMIT LOG BUILD > runs/runRUN_signoff_report.txt
#
# LOG is the output of make signoff, which ends with the logs of the
# other lines, or of one line of it (make signoff-LINE), and BUILD the
# build folder of that run. The
# excerpt keeps the verdict lines of the sign-off command and the summary
# line of each own check, shortens the build paths to build/, the pending
# reason to 'tool: ...' and the list of checks not run to '...'. A log of a
# make signoff that did not end fails.
set -eu
run=$1 commit=$2 log=$3 build=$4
test -r "$log" || { echo "signoff_excerpt: cannot read $log" >&2; exit 1; }
grep -qE "^(signoff: [0-9]+ steps failed over the [0-9]+ layouts|signoff-[a-z-]+: [0-9]+ steps failed)$" "$log" || \
    { echo "signoff_excerpt: $log has no last line of make signoff or of one of its lines" >&2; exit 1; }
cat <<HEADER
.. Lines of the sign-off command and of make signoff in run $run (commit
   $commit), written by scripts/signoff_excerpt.sh from the run's log:
   the verdicts and the summary line of each own check. Build paths are
   shortened to build/, the pending reason to 'tool: ...' and the list of
   checks not run to '...'.

HEADER
grep -E "^(signoff 1\.|SIGNOFF|OPEN |FAIL |==== |signoff-|signoff:|alarm-checks|eco-checks|scan-shift:|xcheck:|clock_check:|handover: every|views-check: stream|lockstep: [0-9]+ of|mbist: [0-9]+ of|GATING|PASS utilization|PASS spare_|PASS  frozen|PASS  goals|        fail )|Verdict: " "$log" |
    sed -e "s|$build|build|g" \
        -e 's/\[open: tool: [^]]*\]/[open: tool: ...]/' \
        -e 's/; not run: .*/; not run: .../' \
        -e 's/^.*Verdict: \([A-Z]*\) (exit \([0-9]*\)).*/equivalence: \1 (exit \2)/'
