#!/bin/bash
# Proves a placed partition netlist equal to its RTL, with the scan enable
# held low and the scan outputs, which only layout drives, left out.
# Usage: tools/eqcheck.sh BUILD_DIR TOP "RTL FILES"
set -euo pipefail
build=$1
top=$2
rtl=$3
source_dir=$(pwd)

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=$(tclsh <<<'cd '"$source_dir"'; source flow/common/libraries.tcl; puts [join [concat [corner_libs slow] $macro_libs] " "]')
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

"${SYNTH:-gatesyn}" ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# The netlist copy loses scan_out as a port and keeps it as a wire.
python3 - "$build/place.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\bscan_out\s*,\s*', '', text, count=1)
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

cp -r "$build/synth/stages" "$work/in/stages"

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: 'report.json'
YAML

cd "$work"
"${EQUIVALENCE:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -n 5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence: exit $status, see $work/eqcheck.log"
  exit 1
fi
touch pass
