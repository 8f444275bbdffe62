#!/bin/bash
# Breaks one hand-off view at a time, in a copy of a built hand-off, and runs the read-back of that view,
# which must fail for the planted reason.
# checks/handoff_selftest.sh HANDOFF [make variables of the run that built it]
set -u
handoff=$(realpath "$1")
shift
scratch=$handoff-selftest
rm -rf "$scratch"
mkdir -p "$scratch"

if [ ! -f "$handoff/readback.txt" ]; then
    echo "selftest: $handoff has not passed its read-backs; run make handoff first"
    exit 1
fi

# The large views are linked, not copied, and make may remake no view of a copy, so that nothing is
# written through a link. A broken view replaces its link with a file of its own.
prepare() {
    local copy=$scratch/$1
    mkdir -p "$copy/work"
    for view in "$handoff"/*; do
        [ -f "$view" ] || continue
        case $view in
            *.gds | *.spef) ln -s "$view" "$copy/" ;;
            *) cp -p "$view" "$copy/" ;;
        esac
    done
    cp -p "$handoff"/work/reference_* "$handoff"/work/arrival_* "$copy/work/"
}

# run_case NAME READ-BACK EXPECTED-MESSAGE, once the copy NAME is broken
run_case() {
    local name=$1 target=$2 expected=$3
    local copy=$scratch/$name
    local kept=(-o "$results/6_final.def" -o "$results/6_final.v" -o "$results/6_final.gds")
    for view in "$copy"/* "$copy"/work/*; do
        if [ -f "$view" ]; then kept+=(-o "$view"); fi
    done
    if make --no-print-directory "${make_variables[@]}" HANDOFF="$copy" HANDOFF_THREADS=1 "${kept[@]}" "$copy/work/$target" \
            > "$copy.log" 2>&1; then
        echo "selftest $name: the read-back passed a broken view"
        return 1
    fi
    if ! cat "$copy.log" "$copy"/work/*.log 2>/dev/null | grep -qF -- "$expected"; then
        echo "selftest $name: the read-back failed, but not with '$expected' (see $copy.log)"
        return 1
    fi
    echo "selftest $name: fails with '$expected'"
}

design=$(basename "$(ls "$handoff"/*.lef)" .lef)
make_variables=("$@")
results=build/$design
for variable in "$@"; do
    case $variable in RESULTS=*) results=${variable#RESULTS=} ;; esac
done

# an obstruction on M2 in the process monitor's keep-out
prepare lef_keepout
awk '/^  SIZE / { width = $2 }
     { print }
     /^  OBS/ { obs = 1 }
     obs && /^    LAYER M2 ;/ && !done { printf "     RECT  %.3f 10 %.3f 12 ;\n", width - 20, width - 18; done = 1 }' \
    "$handoff/$design.lef" > "$scratch/lef_keepout/$design.lef"

# an interrupt pin moved from M5 to M6
prepare lef_pin
awk '/^  PIN irq_valid$/ { pin = 1 } pin && /LAYER M5 ;/ { sub(/M5/, "M6"); pin = 0 } { print }' \
    "$handoff/$design.lef" > "$scratch/lef_pin/$design.lef"

# a GDS cut short
prepare gds_cut
rm "$scratch/gds_cut/$design.gds"
head -c 1000000 "$handoff/$design.gds" > "$scratch/gds_cut/$design.gds"

# one decap cell dropped from the physical netlist
prepare netlist_physical
awk '/^ DECAP/ && !done { skip = 1; done = 1 } !skip { print } skip && /;$/ { skip = 0 }' \
    "$handoff/${design}_physical.v" > "$scratch/netlist_physical/${design}_physical.v"

# an output buffer of the netlist made stronger
prepare netlist_logical
awk '/^ BUFx2_ASAP7_75t_R output/ && !done { sub(/BUFx2_ASAP7_75t_R/, "BUFx12f_ASAP7_75t_R"); done = 1 } { print }' \
    "$handoff/$design.v" > "$scratch/netlist_logical/$design.v"

# the timing arcs of one output taken out of the slow model
prepare liberty_arcs
awk '/pin\("irq_valid"\)/ { pin = 1 }
     pin && /timing\(\)/ { skip = 1; depth = 0 }
     skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
     pin && /^    }/ { pin = 0 }
     { print }' "$handoff/${design}_SS.lib" > "$scratch/liberty_arcs/${design}_SS.lib"

# the shortest clock-to-output path of an interrupt output made 20 ps longer in the fast model
prepare liberty_hold
awk '/pin\("irq_valid"\)/ { pin = 1 }
     pin && /cell_(rise|fall)\(/ { table = 1 }
     table && /values\(/ { line = $0; sub(/values\("/, "", line); sub(/"\);.*/, "", line); n = split(line, value, ",")
         text = sprintf("%.5f", value[1] + 20); for (i = 2; i <= n; i++) text = text "," sprintf("%.5f", value[i] + 20)
         sub(/values\("[^"]*"/, "values(\"" text "\""); table = 0 }
     pin && /^    }/ { pin = 0 }
     { print }' "$handoff/${design}_FF.lib" > "$scratch/liberty_hold/${design}_FF.lib"

# the removal arc of the fabric reset made 20 ps shorter in the fast model
prepare liberty_removal
awk '/pin\("fab_rst_n"\)/ { pin = 1 }
     pin && /timing_type : removal_rising;/ { removal = 1 }
     removal && /values\(/ { line = $0; sub(/.*values\("/, "", line); sub(/"\);.*/, "", line)
         sub(/values\("[^"]*"/, "values(\"" sprintf("%.5f", line - 20) "\""); removal = 0 }
     pin && /^    }/ { pin = 0 }
     { print }' "$handoff/${design}_FF.lib" > "$scratch/liberty_removal/${design}_FF.lib"

# the slow corner's late clock arrival moved by 1 ps in the functional constraints
prepare sdc_arrival
awk '/^set core_late / && !done { for (i = 1; i <= NF; i++) if ($i == "{SS") { $(i + 1) = $(i + 1) + 1; done = 1 } } { print }' \
    "$handoff/${design}_func.sdc" > "$scratch/sdc_arrival/${design}_func.sdc"

# the parasitics of an AXI read data input left out of the slow extraction
prepare spef_net
rm "$scratch/spef_net/${design}_SS.spef"
awk '$2 == "axi_rdata[5]" && /^\*[0-9]+ / && !id { id = $1 }
     id && $1 == "*D_NET" && $2 == id { skip = 1 }
     !skip { print }
     skip && /^\*END/ { skip = 0 }' "$handoff/${design}_SS.spef" > "$scratch/spef_net/${design}_SS.spef"

for copy in "$scratch"/*/; do
    name=$(basename "$copy")
    if [ -z "$(find "$copy" -maxdepth 1 -newer "$handoff/readback.txt" -type f)" ]; then
        echo "selftest $name: the case changed no view"
        exit 1
    fi
done

# at most four read-backs at a time, each on one thread
cases=(
    "lef_keepout|readback_layout.txt|obstructions on M2 in the keep-out"
    "lef_pin|readback_layout.txt|irq_valid at"
    "gds_cut|readback_layout.txt|Unexpected end-of-file"
    "netlist_physical|readback_netlist.txt|the physical netlist and the layout differ in instances"
    "liberty_arcs|readback_liberty_SS.txt|irq_valid max unconstrained"
    "liberty_hold|readback_liberty_FF.txt|{irq_valid min +"
    "liberty_removal|readback_liberty_FF.txt|{fab_rst_n@fab_clk min +"
    "netlist_logical|readback_timing_func_SS.txt|slacks differ"
    "sdc_arrival|readback_timing_func_SS.txt|slacks differ"
    "spef_net|readback_timing_func_SS.txt|loaded drivers without parasitics"
)
for entry in "${cases[@]}"; do
    IFS='|' read -r name target expected <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    { run_case "$name" "$target" "$expected"; echo $? > "$scratch/$name.status"; } &
done
wait

status=0
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    [ "$(cat "$scratch/$name.status" 2>/dev/null)" = 0 ] || status=1
done
exit $status
