#!/bin/sh
set -e
job=$(realpath -m "$1")
netlist=$(realpath "$2")
top=$3
shift 3
root=$(pwd)

rm -rf "$job"
mkdir -p "$job/in"

libraries=""
for lib in $LIBS_SS; do
    libraries="$libraries --lib $lib"
done
gatesyn ref --top "$top" $libraries --remove-port scan_out --findings "$job/in/findings.txt" \
    -o "$job/in/ref.v" "$@" >"$job/ref.log" 2>&1 || { tail -20 "$job/ref.log"; exit 1; }

# The RTL ties scan_out low and the netlist drives it from the chains, so the
# port leaves the reference and becomes an inner wire of the netlist.
python3 - "$netlist" "$job/in/net.v" "$top" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M).start()
end = text.index('endmodule', start)
module = text[start:end]
header_end = module.index(');')
header = re.sub(r',\s*scan_out\b', '', module[:header_end])
header = re.sub(r'\bscan_out\s*,\s*', '', header)
body = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', module[header_end:])
open(sys.argv[2], 'w').write(text[:start] + header + body + text[end:])
PYTHON

libraries=""
for lib in $LIBS_SS; do
    libraries="$libraries'$lib', "
done

cat >"$job/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
threads: ${FLOW_THREADS:-8}
YAML

cd "$job"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ $status -ne 0 ]; then
    echo "equivalence: $top not proved (exit $status), see $job/run.log"
    exit 1
fi
echo "equivalence: $top proved equal to its RTL"
