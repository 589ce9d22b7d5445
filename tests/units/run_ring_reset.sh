#!/bin/bash
# Ring reset races on a source folder
# usage: run_ring_reset.sh [--released] SRC
# With --released every control must pass and every skewed case must fail.
set -e
released=0
if [ "$1" = "--released" ]; then
    released=1
    shift
fi
if [ $# -ne 1 ] || [ ! -d "$1/rtl" ]; then
    echo "usage: $0 [--released] SRC" >&2
    exit 2
fi
src=$(cd "$1" && pwd)
cd "$(dirname "$0")/../.."
out=build/rtl_top/ring_reset
mkdir -p $out

iverilog -g2012 -o $out/tb_ring_reset.vvp -s tb_ring_reset \
    $src/rtl/common/reset_sync.sv $src/rtl/common/sync_2ff.sv $src/rtl/common/clock_gate.sv \
    $src/rtl/top/ring_node.sv $src/rtl/top/acq_regs.sv tests/units/icg_model.sv \
    tests/units/tb_ring_reset.sv > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

status=0
for control in 0 1; do
    for name in core_req_late core_status_late ring_arm_replay ring_flush_replay; do
        run=$name
        options=+test=$name
        if [ $control = 1 ]; then
            run=${name}_control
            options="$options +no_skew"
        fi
        vvp -n $out/tb_ring_reset.vvp $options > $out/$run.log 2>&1 || true
        verdict=$(tail -n 1 $out/$run.log)
        case $verdict in
            "RING RESET PASS") result=PASS ;;
            "RING RESET FAIL") result="FAIL ($(tail -n 2 $out/$run.log | head -n 1))" ;;
            *) result="ERROR (no verdict, see $out/$run.log)" ;;
        esac
        echo "$run: $result"

        # Expected outcome for this mode
        expected=PASS
        if [ $released = 1 ] && [ $control = 0 ]; then
            expected=FAIL
        fi
        [ "${result%% *}" = $expected ] || status=1
    done
done
exit $status
