#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_run.sh
# Four-state simulation for the project's checks
# ------------------------------------------------------------------------------

# Run as $(SIM_RUN) TOPS SEED FILES_AND_PLUSARGS..., with TOPS separated by commas
set -euo pipefail

tops=()
for top in ${1//,/ }; do
    tops+=(--top "$top")
done
seed=$2
shift 2

# Specify paths and timing checks stay off, so netlists run on zero delays
exec "${SIM:-poppy}" sim "${tops[@]}" --seed "$seed" -nospecify \
    --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" "$@"
