#!/usr/bin/env bash
# Usage: scripts/drc_draws.sh [-l LABEL] CONFIG FIRST_SEED [SEED=FOLDER ...]
#
# Runs DRC draws of one layout (signoff run CONFIG --only drc --seed N) from
# FIRST_SEED upwards, two at a time on two cores each, into build/drc-LEVEL-sN.
# SEED=FOLDER (or default=FOLDER for a whole sign-off run without --seed)
# names a finished draw of the same layout made earlier, which
# counts as a draw and is not run again. Drawing stops when fewer than
# UNTAKEN_GOAL windows are untaken or MAX_DRAWS draws exist; with NEED=CSV
# only the windows that the CSV lists count as untaken; the coverage
# record is then rewritten.
set -u

label=""
if [ "${1:-}" = "-l" ]; then
    label=$2
    shift 2
fi
if [ $# -lt 2 ]; then
    sed -n '2,10p' "$0" | sed 's/^# \{0,1\}//'
    exit 2
fi
config=$1
first_seed=$2
shift 2

max_draws=${MAX_DRAWS:-20}
untaken_goal=${UNTAKEN_GOAL:-10}
parallel=${PARALLEL:-2}
cores=${CORES:-2}
level=$(basename "$config" .toml)
cache=build/drc-$level-windows.json
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
[ -f "$config" ] || { echo "no configuration $config" >&2; exit 2; }

earlier=("$@")
for pair in "${earlier[@]}"; do
    [[ $pair =~ ^([0-9]+|default)=.+ ]] || { echo "earlier draw must be SEED=FOLDER or default=FOLDER: $pair" >&2; exit 2; }
done

finished() {
    [ -f "$1/report.json" ] && grep -q '"drc"' "$1/report.json"
}

# coverage of the draws so far
draw_args() {
    local pair seed folder
    for pair in "${earlier[@]}"; do
        echo "--earlier" "$pair"
    done
    for seed in $(seq "$first_seed" $((first_seed + max_draws))); do
        folder=build/drc-$level-s$seed
        if finished "$folder" && ! running "$seed"; then
            echo "--draw" "$seed=$folder"
        fi
    done
}

declare -A pids=()
running() {
    [ -n "${pids[$1]:-}" ]
}

untaken() {
    # shellcheck disable=SC2046
    python3 scripts/drc_coverage.py --config "$config" $(draw_args) --jobs 1 --cache "$cache" --untaken \
        ${NEED:+--need "$NEED"}
}

draws_done() {
    # shellcheck disable=SC2046
    set -- $(draw_args)
    echo $(($# / 2))
}

status=0
broken=""
counted=""
left=""
seed=$first_seed
while :; do
    # reap finished draws
    for running_seed in "${!pids[@]}"; do
        if ! kill -0 "${pids[$running_seed]}" 2>/dev/null; then
            wait "${pids[$running_seed]}"
            rc=$?
            unset "pids[$running_seed]"
            echo "seed $running_seed exit $rc: $(grep -E '^(PASS|FAIL|ERROR) +drc' build/drc-$level-s$running_seed.log)"
            if [ $rc -ne 0 ]; then
                echo "DRC draw seed $running_seed of $level did not pass, see build/drc-$level-s$running_seed.log"
                status=1
            fi
            finished "build/drc-$level-s$running_seed" || broken="seed $running_seed left no report"
        fi
    done

    done_count=$(draws_done)
    if [ "$done_count" -gt 0 ] && [ "$done_count" != "$counted" ]; then
        left=$(untaken) || { echo "coverage script failed" >&2; status=1; break; }
        counted=$done_count
        echo "$done_count draws: $left windows untaken"
    fi
    total=$((done_count + ${#pids[@]}))
    stop=""
    if [ -n "$broken" ]; then
        stop=$broken
    elif [ -n "$left" ] && [ "$left" -lt "$untaken_goal" ]; then
        stop="fewer than $untaken_goal windows untaken ($left)"
    elif [ "$total" -ge "$max_draws" ]; then
        stop="$max_draws draws"
    fi

    if [ -z "$stop" ] && [ "${#pids[@]}" -lt "$parallel" ]; then
        folder=build/drc-$level-s$seed
        if finished "$folder"; then
            echo "seed $seed already drawn in $folder"
        else
            echo "seed $seed: drawing into $folder ($(date +%H:%M))"
            signoff run "$config" --only drc --seed "$seed" -j "$cores" --out "$folder" \
                >"$folder.log" 2>&1 &
            pids[$seed]=$!
        fi
        seed=$((seed + 1))
        continue
    fi

    if [ "${#pids[@]}" -eq 0 ]; then
        echo "stopped after $done_count draws: ${stop:-nothing left to run}, $left windows untaken"
        break
    fi
    sleep 20
done

# record
label_args=()
[ -n "$label" ] && label_args=(--label "$label")
# shellcheck disable=SC2046
python3 scripts/drc_coverage.py --config "$config" $(draw_args) "${label_args[@]}" --cache "$cache" \
    --write runs || status=1
exit $status
