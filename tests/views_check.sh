#!/bin/sh
views=${VIEWS_DIR:?VIEWS_DIR names the folder of the hand-off views}
work=${WORK_DIR:-build/verify/views}
lef=${VIEWS_LEF:-$views/$DESIGN.lef}
mkdir -p $work
rm -f $work/*.log $work/lef_size.txt $work/sram_ports.txt
echo "views-check: $views"

modes="func shift capture"
corners="SS TT FF"

# FILES
failed=0
names="$DESIGN.gds $DESIGN.lef $DESIGN.v $DESIGN.spef ${DESIGN}_pins.tsv"
for mode in $modes; do
    for corner in $corners; do
        names="$names ${DESIGN}_${mode}_$corner.lib ${DESIGN}_${mode}_$corner.sdc"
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
steps="layout netlist"
for mode in $modes; do
    steps="$steps sdc_${mode}_SS sdc_${mode}_flat"
done
for corner in SS FF TT; do
    for mode in $modes; do
        steps="$steps lib_${corner}_$mode"
    done
done
for step in $steps; do
    env VIEWS_DIR=$views VIEWS_WORK=$work VIEWS_STEP=$step VIEWS_LEF=$lef \
        timeout 900 openroad -no_init -no_splash -exit -threads 2 scripts/read_views.tcl > $work/$step.log 2>&1
    status=$?
    grep -E '^(ok|MISS|info) ' $work/$step.log
    if [ $status -ne 0 ] || ! grep -q "^views $step: 0 misses" $work/$step.log; then
        grep -q "^views $step:" $work/$step.log || { echo "MISS  step $step stopped:"; tail -n 5 $work/$step.log; }
        failed=1
    fi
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
