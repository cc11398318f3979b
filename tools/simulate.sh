#!/usr/bin/env bash
# ============================================================================
# simulate.sh - RTL simulation command of the test scripts
# ============================================================================
# One thread a run, since the scripts start several runs side by side. The
# kit's specify blocks are left out, so RTL settles without delays.
exec poppy sim --seed "${SEED:-1}" --threads 1 --build-threads 1 -nospecify "$@"
