#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/signoff
folder=${SIGNOFF_FOLDER:-$out}
summary=$folder/summary.txt
logs=$folder/logs
pending=${SIGNOFF_PENDING:-signoff/pending}
signoff_steps="ofe_strip-func ofe_strip-shift ofe_top-func ofe_top-shift"
script_steps="xreset scan-flush flat-timing clock-targets check-targets check-levels"
run=
jobs=${SIGNOFF_JOBS:-7}
top_jobs=${SIGNOFF_TOP_JOBS:-12}
# Sign-off's record check compares each run's main figures with
# runs/signoff.csv. SIGNOFF_RECORD=1 has every run write its figures there
# first, for a run whose figures are to be committed as the project's
# record, such as a release run on new layouts; the file is committed after
# the run, and a later run without it is then compared against them.
record=${SIGNOFF_RECORD:+--record}

# one line a step: step, start, end, seconds, verdict, exit status
run_step() {
    local name=$1
    shift
    if [ -n "$run" ]; then
        if declare -F "$1" > /dev/null; then
            "$@" | sed "s/^/$name: /"
        else
            echo "$name: $*"
        fi
        return 0
    fi
    local start=$(date +%s)
    echo "$name: started"
    "$@" > $logs/$name.log 2>&1
    local status=$?
    local end=$(date +%s)
    local verdict=$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $logs/$name.log | tail -1)
    if [ -z "$verdict" ]; then
        verdict=$([ $status = 0 ] && echo pass || echo miss)
    fi
    printf '%s %s %s %d %s %d\n' $name "$(date -u -d @$start +%FT%TZ)" "$(date -u -d @$end +%FT%TZ)" \
        $((end - start)) $verdict $status >> $summary
    echo "$name: $verdict, exit $status, $((end - start)) s ($logs/$name.log)"
    if [ $status != 0 ]; then
        tail -15 $logs/$name.log | sed 's/^/    /'
    fi
}

wait_both() {
    wait
    if [ -n "$run" ]; then
        echo "wait for both"
    fi
}

# The final stage writes LEVEL.def with its fillers in, while check-targets
# reads STAGE/STAGE.def and counts fillers into the partition's utilization.
# Each level is checked on its last database without fillers instead: the
# partition's routed DEF and the top's after the ECO and the capture-mode
# setup stage.
check_final_targets() {
    local status=0
    $run make --no-print-directory check-targets CHECK_LEVELS=ofe_strip CHECK_STAGE=route || status=1
    $run make --no-print-directory check-targets CHECK_LEVELS=ofe_top CHECK_STAGE=testsetup || status=1
    return $status
}

# Sign-off takes its own pending rows and exits 0 on OPEN, so only its exit
# status counts. A project script may miss only where signoff/pending has a
# row keyed by its make target.
judge() {
    local file=$1
    local status=0
    local through=()
    if [ ! -r "$file" ]; then
        echo "FAIL no summary at $file"
        return 1
    fi
    if [ ! -r "$pending" ]; then
        echo "FAIL no pending list at $pending"
        return 1
    fi
    for step in layouts $signoff_steps $script_steps; do
        if ! grep -q "^$step " "$file"; then
            echo "FAIL $step has no line in $file"
            status=1
        fi
    done
    while read -r step start end seconds verdict code extra; do
        if [ -z "$step" ] || [ "$step" = step ]; then
            continue
        fi
        if [ -z "$verdict" ] || [ -n "$extra" ] || ! [[ $code =~ ^[0-9]+$ ]]; then
            echo "FAIL unreadable line in $file: $step $start $end $seconds $verdict $code $extra"
            status=1
            continue
        fi
        local reason=""
        if [[ " $script_steps " == *" $step "* ]]; then
            reason=$(awk -v key="$step" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
        fi
        if [ "$code" = 0 ]; then
            if [ -n "$reason" ]; then
                echo "NOTE $step passed, and its row in $pending can go"
            fi
            continue
        fi
        if [ -n "$reason" ]; then
            through+=("$step (exit $code): $reason")
        else
            echo "FAIL $step: $verdict, exit $code"
            status=1
        fi
    done < "$file"
    for item in "${through[@]}"; do
        echo "OPEN let through by $pending: $item"
    done
    if [ $status = 0 ]; then
        echo "signoff_all: every step passed or is pending (${#through[@]} let through)"
    else
        echo "signoff_all: FAIL"
    fi
    return $status
}

case ${1:-} in
--judge)
    judge "${2:-}"
    exit
    ;;
--dry)
    run=echo
    shift
    ;;
esac

if [ -z "$run" ]; then
    mkdir -p $logs
    echo "step start end seconds verdict exit" > $summary
    # The machine's memory in use through the run, every 10 s. The sampler
    # runs in a subshell of its own, so that waiting for the steps does not
    # wait for it (the record run of 1.1 stalled there).
    rm -f $folder/memory.log
    sampler=$( (bash scripts/memory_log.sh $folder/memory.log 10 > /dev/null 2>&1 & echo $!) )
    trap 'kill $sampler 2> /dev/null' EXIT
fi

# both levels to GDS, the top's ECO included
run_step layouts make --no-print-directory "$@"
if [ -z "$run" ] && ! awk '$1 == "layouts" && $6 == 0 { found = 1 } END { exit !found }' $summary; then
    judge $summary
    exit 1
fi

# the project's own checks, which read only the layouts, one after the other
# beside the partition's functional run
own_checks() {
    for target in xreset scan-flush flat-timing clock-targets; do
        run_step $target make --no-print-directory $target
    done
    run_step check-targets check_final_targets
}

# Memory sets the schedule: the machine has 47 GB and no swap. In the record
# run of 1.1 the partition's two runs side by side, with the project's
# checks beside them, went past 47 GB within eight minutes (sign-off's own
# process grows to about 11 GB in each partition run, with timing sessions
# of about 3 GB each), and in 1.0 the top's two variants side by side
# peaked at 44.1 GB with swap in use (sign-off's own process holds up to
# about 19 GB in a top run). So each sign-off run has the machine to itself,
# but for the project's checks (about 7 GB) beside the first. The partition's
# shift run, alone, takes the top's job count: in the record run of 773f873
# it ran on 7 jobs with 8 cores idle for most of its 74 minutes, and peaked
# at 21.8 GB in use.
#
# The partition goes first: each top variant's levels check and copy power
# read the partition run of its own variant.
own_checks &
run_step ofe_strip-func signoff run -j $jobs $record signoff/ofe_strip.toml --out $out/ofe_strip-func &
wait_both
run_step ofe_strip-shift signoff run -j $top_jobs $record signoff/ofe_strip.toml -D ir=shift --out $out/ofe_strip-shift
run_step ofe_top-func signoff run -j $top_jobs $record signoff/ofe_top.toml --out $out/ofe_top-func
run_step ofe_top-shift signoff run -j $top_jobs $record signoff/ofe_top.toml -D ir=shift --out $out/ofe_top-shift

# which partition run each top variant read
run_step check-levels python3 scripts/check_levels.py $out

if [ -n "$run" ]; then
    exit 0
fi
kill $sampler 2> /dev/null
bash scripts/memory_log.sh --peak $folder/memory.log | tee $folder/memory.txt
judge $summary
