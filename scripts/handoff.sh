#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

levels="ofe_top ofe_strip"
modes="func shift capture"
# sign-off's extraction corners for asap7
corners="SS TT FF"
dir=${HANDOFF_DIR:?}
work=$dir/work

fail() {
    echo "FAIL $*"
    exit 1
}

copy() {
    cp "$1" "$2" || fail "could not copy $1 to $2"
}

database() {
    if [ $1 = ofe_top ]; then echo $TOP_DIR/final/ofe_top; else echo $STRIP_DIR/final/ofe_strip; fi
}

views() {
    for level in $levels; do
        echo gds/$level.gds verilog/$level.v lef/$level.lef
        for corner in $corners; do
            echo spef/${level}_$corner.spef
        done
        for mode in $modes; do
            echo sdc/$level.$mode.sdc
        done
    done
    echo lib/ofe_top_SS.lib lib/ofe_top_FF.lib lib/ofe_strip_SS.lib lib/ofe_strip_TT.lib lib/ofe_strip_FF.lib
}

check() {
    local status=0
    local manifest=$dir/manifest.txt
    [ -s $manifest ] || { echo "FAIL no manifest at $manifest"; status=1; }
    for view in $(views); do
        local file=$dir/$view
        local level=ofe_strip
        [[ $view == *ofe_top* ]] && level=ofe_top
        local problem=""
        if [ ! -e $file ]; then
            problem="is missing"
        elif [ ! -s $file ]; then
            problem="is empty"
        else
            case $view in
            *.v) grep -q "^module $level" $file && grep -q '^ *SDF[HL]x' $file || problem="has no module $level with scan flops" ;;
            *.spef) head -3 $file | grep -q "^\*DESIGN \"$level\"" || problem="is no SPEF of $level" ;;
            *.sdc) grep -q '^create_clock' $file || problem="creates no clock" ;;
            *.lef) grep -q "^MACRO $level" $file || problem="has no macro $level" ;;
            *.lib) grep -q "cell (\"\?$level\"\?)" $file || problem="has no cell $level" ;;
            esac
        fi
        if [ -z "$problem" ] && [ -s $manifest ] && ! grep -q "^$view " $manifest; then
            problem="is not in the manifest"
        fi
        if [ -n "$problem" ]; then
            echo "FAIL view $file $problem"
            status=1
        fi
    done
    if [ $status = 0 ]; then
        echo "handoff: $(views | wc -w) views in $dir"
    fi
    return $status
}

# commit of a layout run, from the last row of runs/README.rst that names it
run_commit() {
    grep -E "^:(doc|ref):\`$1 <[^>]*>\` +[0-9a-f]+ +$2 " runs/README.rst | tail -1 | awk '{ print $3 }'
}

if [ "${1:-}" = check ]; then
    check
    exit
fi

# layout runs
[ -n "$TOP_RUN" ] || fail "name the top's layout run in HANDOFF_TOP_RUN (runs/README.rst)"
[ -n "$STRIP_RUN" ] || fail "name the partition's layout run in HANDOFF_STRIP_RUN (runs/README.rst)"
top_commit=$(run_commit $TOP_RUN top)
strip_commit=$(run_commit $STRIP_RUN partition)
[ -n "$top_commit" ] || fail "runs/README.rst has no row of $TOP_RUN for the top"
[ -n "$strip_commit" ] || fail "runs/README.rst has no row of $STRIP_RUN for the partition"

# the constraints as each layout run had them
for level in $levels; do
    commit=$strip_commit
    [ $level = ofe_top ] && commit=$top_commit
    for file in constraints/$level.*; do
        git --no-optional-locks diff --quiet $commit -- $file || fail "$file differs from its state at $commit"
    done
done

# inputs
inputs="$CELL_LEFS $SS_LIBS $FF_LIBS $STRIP_VIEWS/ofe_strip.lef"
for corner in $corners; do
    inputs="$inputs $STRIP_VIEWS/ofe_strip_$corner.lib"
done
for level in $levels; do
    base=$(database $level)
    inputs="$inputs $base.odb $base.def $base.gds $base.v $SIGNOFF_OUT/$level-func/report.json"
    for corner in $corners; do
        inputs="$inputs $SIGNOFF_OUT/$level-func/parasitics/$corner.spef"
    done
    for mode in $modes; do
        inputs="$inputs constraints/$level.$mode.sdc"
    done
    inputs="$inputs constraints/$level.ports.sdc"
done
for file in $inputs; do
    [ -s $file ] || fail "missing input $file"
done

# Sign-off extracts from the DEF that its report names. Its parasitics are
# handed off only when that DEF is the final one as it stands.
for level in $levels; do
    def=$(database $level).def
    report=$SIGNOFF_OUT/$level-func/report.json
    extracted=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['inputs'].get(sys.argv[2], ''))" $report $def) \
        || fail "unreadable $report"
    [ -n "$extracted" ] || fail "$report names no $def"
    [ "$extracted" = "$(sha256sum < $def | cut -c1-64)" ] || fail "$report was run on another $def"
done

# A folder is replaced only when an earlier handoff wrote it.
if [ -e $dir ] && [ -n "$(ls -A $dir)" ] && [ ! -e $dir/manifest.txt ]; then
    fail "$dir holds files of something else"
fi
rm -rf $dir
mkdir -p $dir/gds $dir/verilog $dir/spef $dir/sdc $dir/lef $dir/lib $work
started=$(date -u '+%F %T UTC')

# copies
for level in $levels; do
    base=$(database $level)
    copy $base.gds $dir/gds/
    copy $base.v $dir/verilog/
    for corner in $corners; do
        copy $SIGNOFF_OUT/$level-func/parasitics/$corner.spef $dir/spef/${level}_$corner.spef
    done
done
copy $STRIP_VIEWS/ofe_strip.lef $dir/lef/
for corner in $corners; do
    copy $STRIP_VIEWS/ofe_strip_$corner.lib $dir/lib/
done

# Constraints as the routed design is timed, one mode a session. The
# library name is dropped from set_driving_cell, so that every corner's
# library serves.
for level in $levels; do
    lefs=$CELL_LEFS
    slow=$SS_LIBS
    fast=$FF_LIBS
    if [ $level = ofe_top ]; then
        lefs="$lefs $STRIP_VIEWS/ofe_strip.lef"
        slow="$slow $STRIP_VIEWS/ofe_strip_SS.lib"
        fast="$fast $STRIP_VIEWS/ofe_strip_FF.lib"
    fi
    for mode in $modes; do
        echo "sdc $level $mode"
        log=$work/sdc_${level}_$mode.log
        LEF_FILES="$lefs" LIB_FILES="$slow" FAST_LIB_FILES="$fast" DATABASE=$(database $level).odb \
        SPEF=$dir/spef/${level}_SS.spef SDC=constraints/$level.$mode.sdc OUT=$work/$level.$mode.sdc \
        $PNR scripts/routed_sdc.tcl > $log 2>&1 || { tail -20 $log; fail "constraints of $level in $mode, see $log"; }
        sed -E '/^set_driving_cell/ s/ -library [^ ]+//' $work/$level.$mode.sdc > $dir/sdc/$level.$mode.sdc
    done
done

# the top as a block, one corner a session, without the driving cells
sed '/set_driving_cell/d' constraints/ofe_top.func.sdc > $work/ofe_top.func.sdc
copy constraints/ofe_top.ports.sdc $work/
for corner in SS FF; do
    echo "views ofe_top $corner"
    libs=$SS_LIBS
    [ $corner = FF ] && libs=$FF_LIBS
    log=$work/views_$corner.log
    env -u FAST_LIB_FILES LEF_FILES="$CELL_LEFS $STRIP_VIEWS/ofe_strip.lef" \
    LIB_FILES="$libs $STRIP_VIEWS/ofe_strip_$corner.lib" CORNER=$corner VIEW_DIR=$work \
    DATABASE=$(database ofe_top).odb SPEF=$dir/spef/ofe_top_$corner.spef VIEW_SDC=$work/ofe_top.func.sdc \
    $PNR scripts/top_views.tcl > $log 2>&1 || { tail -20 $log; fail "views of ofe_top at $corner, see $log"; }
    copy $work/ofe_top_$corner.lib $dir/lib/
done
copy $work/ofe_top.lef $dir/lef/

# manifest
head=$(git rev-parse HEAD)
changed=$(git --no-optional-locks status --porcelain | awk '{ print $NF }')
if [ -z "$changed" ]; then
    tree="The tree was clean."
else
    tree="The tree was not clean, with $(echo $changed | wc -w) paths changed or untracked: $(echo $changed)."
fi
same_spef() {
    if cmp -s $dir/spef/${1}_SS.spef $dir/spef/${1}_TT.spef && cmp -s $dir/spef/${1}_SS.spef $dir/spef/${1}_FF.spef; then
        echo " The three files are the same, since sign-off extracts every corner with the platform's one set of RC rules."
    fi
}
verdict() {
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" $1
}
{
    echo "Rockport-OFE handoff"
    echo
    echo "Written by make handoff at commit $head, started $started. $tree"
    echo "Every view was taken or written from the final databases of these layout runs, and nothing was rebuilt."
    echo
    for level in $levels; do
        base=$(database $level)
        run="$STRIP_RUN at commit $strip_commit"
        [ $level = ofe_top ] && run="$TOP_RUN at commit $top_commit"
        echo "$level: layout run $run (runs/README.rst), $base.odb of $(date -u -r $base.odb '+%F %T UTC'), sha256 $(sha256sum < $base.odb | cut -c1-64)"
    done
    echo
    printf '%-24s %12s  %-38s %s\n' view bytes database "layout run"
    for view in $(views); do
        level=ofe_strip
        run="$STRIP_RUN ($strip_commit)"
        if [[ $view == *ofe_top* ]]; then
            level=ofe_top
            run="$TOP_RUN ($top_commit)"
        fi
        printf '%-24s %12d  %-38s %s\n' $view $(stat -c %s $dir/$view) $(database $level).odb "$run"
    done
    echo
    echo "gds: the final stage's layouts, the top with its four copies merged in."
    echo "verilog: the final stage's netlists, with the scan chains, fillers and taps."
    for level in $levels; do
        echo "spef: sign-off's extraction of $level at SS, TT and FF ($SIGNOFF_OUT/$level-func/parasitics), from $(database $level).def, whose sha256 is the one in the run's report.json (verdict $(verdict $SIGNOFF_OUT/$level-func/report.json)).$(same_spef $level)"
    done
    echo "sdc: constraints/LEVEL.MODE.sdc read in a session on the final database with clock_tree_built set, the SS and FF libraries loaded, sign-off's SS parasitics read and the clocks propagated, then written by write_sdc. Port delays refer to the register clock pin nearest the mean clock arrival at both corners. Sign-off picks that pin for each mode and corner on its own, so its pins can differ. The constraints are as at each layout run's commit. The library name is dropped from set_driving_cell, so that the cells are found at every corner."
    echo "lef/ofe_top.lef, lib/ofe_top_SS.lib, lib/ofe_top_FF.lib: write_abstract_lef and write_timing_model on the final database, one session a corner with only that corner's libraries and the partition's view of the same corner loaded, from constraints/ofe_top.func.sdc without set_driving_cell, with clock_tree_built set, the clocks propagated and sign-off's parasitics of that corner read."
    echo "lef/ofe_strip.lef, lib/ofe_strip_*.lib: the partition's views as the top reads them, from $STRIP_VIEWS."
    echo "The logs and the constraints as first written are in work/."
} | fold -s -w 100 > $dir/manifest.txt

check
