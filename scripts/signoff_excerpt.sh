#!/bin/sh
# signoff_excerpt.sh - short excerpt of the logs of one make signoff
#
#   sh scripts/signoff_excerpt.sh RUN COMMIT LOG BUILD > runs/runRUN_signoff_report.txt
#
# LOG is the output of make signoff, BUILD the build folder of that run
# (its signoff_two_lane.log holds the derivative's line). The excerpt keeps
# the verdict lines of the sign-off command and the summary line of each
# own check, shortens the build paths to build/, the pending reason to
# 'tool: ...' and the list of checks not run to '...'.
set -eu
run=$1 commit=$2 log=$3 build=$4
for file in "$log" "$build/signoff_two_lane.log"; do
    test -r "$file" || { echo "signoff_excerpt: cannot read $file" >&2; exit 1; }
done
cat <<HEADER
.. Lines of the sign-off command and of make signoff in run $run (commit
   $commit), written by scripts/signoff_excerpt.sh from the run's logs:
   the verdicts and the summary line of each own check. Build paths are
   shortened to build/, the pending reason to 'tool: ...' and the list of
   checks not run to '...'. The derivative's line ran beside the block's,
   and its log is printed after it.

HEADER
for file in "$log" "$build/signoff_two_lane.log"; do
    grep -E "^(signoff 1\.|SIGNOFF|OPEN |FAIL |==== |signoff-|signoff:|alarm-checks|eco-checks|scan-shift:|xcheck:|clock_check:|handover: every|views-check: stream|PASS utilization|PASS spare_|PASS  frozen|PASS  goals|        fail )|Verdict: " "$file" || true
done | sed -e "s|$build|build|g" \
           -e 's/\[open: tool: [^]]*\]/[open: tool: ...]/' \
           -e 's/; not run: .*/; not run: .../' \
           -e 's/^.*Verdict: \([A-Z]*\) (exit \([0-9]*\)).*/equivalence: \1 (exit \2)/'
