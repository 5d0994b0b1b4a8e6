#!/bin/bash
# Porrima equivalence check with eqcheck
#
#   tools/equivalence.sh WORK NETLIST STAGES RTL...
#
# eqcheck refuses paths through symbolic links and inputs in its working folder,
# so the work folder is resolved and the inputs are copied one folder below it.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# write the reference without the scan outputs
libs=()
for vt in LVT RVT SLVT; do
    for lib in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*; do
        libs+=(--lib "$lib")
    done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram7_64x28 fakeram7_256x34; do
    libs+=(--lib "$lib_dir/$macro.lib")
done
echo "equivalence: writing the reference"
gatesyn ref --top porrima "${libs[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# gunzip the libraries for the checker
mkdir -p "$work/in/lib"
lib_list=""
for ((i = 1; i < ${#libs[@]}; i += 2)); do
    lib=${libs[$i]}
    name=$(basename "${lib%.gz}")
    if [[ $lib == *.gz ]]; then
        zcat "$lib" > "$work/in/lib/$name"
    else
        cp "$lib" "$work/in/lib/$name"
    fi
    lib_list+="'in/lib/$name', "
done

# Let an x of the RTL take any value where the reference's findings name one, as gatesyn's guide asks.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found") findings), golden_x: dont_care"
fi

# job: from a reset of both domains, the shift enable held off, every clock listed
# The two-flop synchronizers need three edges before the domains clear, so the reset is held for four.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: porrima
verilog_design2_top: porrima
liberty_files: [${lib_list%, }]
mode: replace
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, cfg_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: checking"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
    *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
