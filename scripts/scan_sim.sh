#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 shift|reset NETLIST CELLS OUT [CHAINS]" >&2
    exit 2
fi
mode=$1
netlist=$2
cells=$3
out=$4
chains=${5:-}
# mk/scan.mk names the folder of the benches' set-up include and the macro model
include=${SCAN_INCLUDE:?the folder of rce_tb_setup.svh, which mk/scan.mk sets}
models="tb/scan/cell_models.v ${SCAN_MODELS:?the macro model, which mk/scan.mk sets}"
lef=$FLOW_HOME/platforms/asap7/lef

for file in "$netlist" "$cells" "$include/rce_tb_setup.svh" $models ${chains:+"$chains"}; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out/$mode.vvp" "$out/$mode.log"

case $mode in
shift)
    # cut to the chains, their clocks and enables
    python3 scripts/scan_sim_cut.py --netlist "$netlist" --out "$out/shift.v" \
        --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" --lef "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        --lef "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" --lef "$lef/fakeregfile_128x64.lef"
    design=$out/shift.v
    top=rce_scan_tb
    pass="SCAN PASS"

    # chain, group and length from the stitch list
    plusargs=$(awk '!/^#/ { printf "+length%d=%d +group%d=%d ", $1, $3, $1, $2 }' "$chains")
    if [ "$(awk '!/^#/' "$chains" | wc -l)" -ne 16 ]; then
        echo "FAIL $chains does not list 16 chains"
        exit 1
    fi
    ;;
reset)
    design=$netlist
    top=rce_reset_tb
    pass="RESET PASS"
    plusargs=
    ;;
*)
    echo "unknown mode $mode" >&2
    exit 2
    ;;
esac

iverilog -g2012 -I "$include" -I tb/scan -o "$out/$mode.vvp" -s $top "tb/scan/$top.sv" "$design" "$cells" $models \
    > "$out/${mode}_build.log" 2>&1 || { tail -n 20 "$out/${mode}_build.log"; echo "FAIL the simulation did not build"; exit 1; }
# the last line decides, so a run that stops early or hangs fails
timeout 600 vvp -n "$out/$mode.vvp" $plusargs > "$out/$mode.log" 2>&1 || true
grep -v '\$finish called' "$out/$mode.log" | tail -n 24
[ "$(grep -v '\$finish called' "$out/$mode.log" | tail -n 1 | cut -d' ' -f1-2)" = "$pass" ]
