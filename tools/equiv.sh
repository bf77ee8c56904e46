#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# eqcheck of a netlist against the RTL
# ============================================================================
# equiv.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES..
set -euo pipefail

root=$(pwd)
work=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl_files=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
threads=${THREADS:-8}
budget=${EQUIV_BUDGET_S:-1800}

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
(cd "$root" && gatesyn ref --top hessian_bdet "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}")

# Netlist copy whose scan outputs are inner wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+hessian_bdet\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() not in ("scan_out", "")]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+\[31:0\]\s+scan_out\s*;", "wire [31:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out port in %s" % sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON

liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hessian_bdet'
verilog_design2_top: 'hessian_bdet'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, pix_clk, hclk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {core_rst_n: 0, pix_rst_n: 0, ahb_hresetn: 0}
reset_cycles: 3
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
