#!/usr/bin/env bash
# ==============================================================================
# synth_repeat.sh    Repeat a part of synthesis and report each run's outcome
# ==============================================================================
# Usage: scripts/synth_repeat.sh coarse|whole RUNS [THREADS]
#
#   coarse  Yosys's coarse part (synth -flatten -run :fine, the flow's
#           SYNTH_ARGS) on build/iqmc's canonical RTLIL, about 12 s a run
#   whole   the flow's whole Yosys step (do-yosys) in build/iqmc/orfs,
#           about 100 s a run; build/iqmc/1_synth.v must be built
#
# THREADS sets YOSYS_MAX_THREADS; left out, Yosys takes its own default.
# Each run prints its exit status and, for a whole run, the netlist's MD5
# against that of build/iqmc/1_synth.v. The script exits 1 when any run
# failed or gave another netlist, and 2 when it cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
runs=${2:-}
threads=${3:-}
rtlil=build/iqmc/orfs/results/asap7/iqmc/base/1_1_yosys_canonicalize.rtlil
netlist=build/iqmc/orfs/results/asap7/iqmc/base/1_2_yosys.v
[[ $mode == coarse || $mode == whole ]] && [[ $runs =~ ^[1-9][0-9]*$ ]] \
    || { echo "usage: $0 coarse|whole RUNS [THREADS]" >&2; exit 2; }
[[ -f $rtlil && -f build/iqmc/1_synth.v ]] \
    || { echo "synth_repeat: build/iqmc has no synthesis; run make synth first" >&2; exit 2; }
command -v yosys >/dev/null || { echo "synth_repeat: no yosys" >&2; exit 2; }
if [[ -n $threads ]]; then
    export YOSYS_MAX_THREADS=$threads
else
    unset YOSYS_MAX_THREADS
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
reference=$(md5sum < build/iqmc/1_synth.v | cut -c1-32)
bad=0
for ((i = 1; i <= runs; i++)); do
    if [[ $mode == coarse ]]; then
        printf 'read_rtlil %s\nhierarchy -top iqmc\nsynth -flatten -run :fine -noabc -nofsm -nordff\n' \
            "$PWD/$rtlil" > "$work/coarse.ys"
        yosys -q "$work/coarse.ys" > "$work/run.log" 2>&1
        rc=$?
        echo "run $i: exit $rc"
    else
        make --no-print-directory synth-step SYNTH_STEP_THREADS="$threads" > "$work/run.log" 2>&1
        rc=$?
        sum=$(md5sum < "$netlist" | cut -c1-32)
        same=$([[ $sum == "$reference" ]] && echo "same netlist" || echo "another netlist ($sum)")
        echo "run $i: exit $rc, $same"
        [[ $sum == "$reference" ]] || bad=1
        cp build/iqmc/1_synth.v "$netlist"
    fi
    ((rc == 0)) || { bad=1; tail -3 "$work/run.log" | sed 's/^/    /'; }
done
exit $bad
