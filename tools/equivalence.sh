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

# BLACKBOX names modules that both sides compare at their pins alone.
boxes=""
for module in $BLACKBOX; do
    boxes="$boxes --blackbox $module"
done
gatesyn ref --top "$top" $libraries $boxes --remove-port scan_out --findings "$job/in/findings.txt" \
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
budget_wall_s: ${EQUIV_BUDGET_S:-900}
threads: ${FLOW_THREADS:-8}
YAML

cd "$job"
status=0
eqcheck --config job.yaml >run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"

# Only exit 0 with an EQUIVALENT verdict in the report passes. Exit 1 names
# the outputs and box pins that differ, and exit 2 is no answer within the
# budget, which is undecided and fails like a difference.
verdict=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('verdict', ''))" "$job/report.json" 2>/dev/null || true)
case $status in
    0)
        if [ "$verdict" != EQUIVALENT ]; then
            echo "equivalence: $top not proved (exit 0 with verdict '$verdict'), see $job/run.log"
            exit 1
        fi
        echo "equivalence: $top proved equal to its RTL"
        ;;
    1)
        python3 - "$job/report.json" <<'PYTHON' || true
import json, sys
points = [entry.get("golden", "") for entry in json.load(open(sys.argv[1]))["comparison"]["differences"]]
print("equivalence: differs at " + ", ".join(points))
PYTHON
        echo "equivalence: $top not proved (exit 1), the netlist differs from its RTL, see $job/run.log"
        exit 1
        ;;
    2)
        echo "equivalence: $top not proved (exit 2), undecided within budget_wall_s, see $job/run.log"
        exit 1
        ;;
    *)
        echo "equivalence: $top not proved (exit $status), the job or an input was refused, see $job/run.log"
        exit 1
        ;;
esac
