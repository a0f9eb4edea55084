#!/usr/bin/env bash
# Equivalence of a netlist with the RTL (OUT_DIR NETLIST STAGES_DIR THREADS RTL_FILES..)
set -euo pipefail

out_dir=$1
netlist=$2
stages=$3
threads=$4
shift 4
sources=("$@")

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
rm -rf "$out_dir/in" "$out_dir/job.yaml" "$out_dir/report.json" "$out_dir/eqcheck.log"
mkdir -p "$out_dir/in"

libs=()
quoted=()
# NETLIST_LIBS lists the cells that a netlist of the layout may hold
for lib in ${NETLIST_LIBS:-$SLOW_LIBS}; do
  libs+=(--lib "$lib")
  quoted+=("'$lib'")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top narthex_seq "${libs[@]}" --remove-port scan_out \
  --findings "$out_dir/in/findings.txt" -o "$out_dir/in/reference.v" "${sources[@]}" \
  > "$out_dir/reference.log" 2>&1 || { cat "$out_dir/reference.log"; exit 1; }

# Values that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out_dir/in/findings.txt"; then
  grep -E '^(x|undriven|full_case|parallel_case) ' "$out_dir/in/findings.txt"
  golden_x=dont_care
fi
if grep -q '^z ' "$out_dir/in/findings.txt"; then
  grep '^z ' "$out_dir/in/findings.txt"
  echo "equiv: the RTL drives z, which the block never should"
  exit 1
fi

python3 scripts/drop_ports.py "$netlist" "$out_dir/in/netlist.v" --top narthex_seq --port scan_out
cp -r "$stages" "$out_dir/in/stages"

# Registers are free rather than paired. Synthesis drops registers that nothing
# reads, and golden_x: dont_care is refused in a paired job.
cat > "$out_dir/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'narthex_seq'
verilog_design2_top: 'narthex_seq'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$out_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' eqcheck.log || tail -5 run.log
exit $status
