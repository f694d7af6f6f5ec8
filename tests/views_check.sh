#!/bin/sh
views=${VIEWS_DIR:?VIEWS_DIR names the folder of the hand-off views}
work=${WORK_DIR:-build/verify/views}
lef=${VIEWS_LEF:-$views/$DESIGN.lef}
mkdir -p $work
rm -f $work/*.log $work/*.status $work/lef_size.txt $work/sram_ports.txt $work/block_*.txt
echo "views-check: $views"

modes="func shift capture"
corners="SS TT FF"

# FILES
failed=0
names="$DESIGN.gds $DESIGN.lef $DESIGN.v $DESIGN.spef ${DESIGN}_pins.tsv"
for mode in $modes; do
    for corner in $corners; do
        names="$names ${DESIGN}_${mode}_$corner.lib ${DESIGN}_${mode}_${corner}_early.lib ${DESIGN}_${mode}_$corner.sdc"
    done
    names="$names ${DESIGN}_${mode}_flat.sdc"
done
for name in $names; do
    if [ -s $views/$name ]; then
        printf '%-5s %-28s %s\n' ok "file $name" "$(wc -c < $views/$name) bytes"
    else
        printf '%-5s %-28s %s\n' MISS "file $name" "missing or empty"
        failed=1
    fi
done

# OPENROAD AND OPENSTA
# One session a step, each reading the views afresh. A step that stops without its
# closing line has failed, whatever it printed. The port-only SDCs of TT and FF differ
# from SS only in their clock latencies, so only the SS ones are read on the netlist.
run_step() {
    env VIEWS_DIR=$views VIEWS_WORK=$work VIEWS_STEP=$1 VIEWS_LEF=$lef \
        timeout 900 openroad -no_init -no_splash -exit -threads $2 scripts/read_views.tcl > $work/$1.log 2>&1
    echo $? > $work/$1.status
}

report_step() {
    grep -E '^(ok|MISS|info) ' $work/$1.log
    if [ "$(cat $work/$1.status)" != 0 ] || ! grep -q "^views $1: 0 misses" $work/$1.log; then
        grep -q "^views $1:" $work/$1.log || { echo "MISS  step $1 stopped:"; tail -n 5 $work/$1.log; }
        failed=1
    fi
}

steps="layout netlist"
for mode in $modes; do
    steps="$steps sdc_${mode}_SS sdc_${mode}_flat"
done
for step in $steps; do
    run_step $step 2
    report_step $step
done

# The block's own timing in each mode and corner, which every model is held to. These are
# the longest steps, so the three modes of a corner run together.
for corner in SS FF TT; do
    for mode in $modes; do
        run_step block_${corner}_$mode 1 &
    done
    wait
    for mode in $modes; do
        report_step block_${corner}_$mode
    done
done

for corner in SS FF TT; do
    for mode in $modes; do
        run_step lib_${corner}_$mode 2
        report_step lib_${corner}_$mode
    done
done

# KLAYOUT
if [ -s $work/lef_size.txt ]; then
    timeout 900 ${PYTHON_EXE:-python3} tests/views_gds.py $views/$DESIGN.gds $work/lef_size.txt > $work/gds.log 2>&1
    status=$?
    grep -E '^(ok|MISS) ' $work/gds.log
    if [ $status -ne 0 ] || ! grep -q '^views gds: 0 misses' $work/gds.log; then
        grep -q '^views gds:' $work/gds.log || { echo "MISS  gds read-back stopped:"; tail -n 5 $work/gds.log; }
        failed=1
    fi
else
    echo "MISS  gds outline                 no LEF size to compare"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "views-check: PASS"
else
    echo "views-check: FAIL"
    exit 1
fi
