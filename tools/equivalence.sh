#!/bin/bash
set -euo pipefail

syn_dir=$(realpath "$SYN_DIR")
# The layout libraries hold every Vt that repair may use; synthesis takes a subset.
libs="$SLOW_LIBS $MACRO_LIBS"

# Scan outputs are tied low in the RTL and driven by the chains in layout, so
# both sides are compared without them.
strip_scan_outputs() {
  python3 - "$1" "$2" "$DESIGN_TOP" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',') if p.strip() != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text = re.sub(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY
}

write_job() {
  local dir=$1
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
    echo "mode: replace"
    # The reference's findings name one x: the two-bit epoch index reads past the
    # end of the three-entry epoch arrays, where the RTL leaves the value free.
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 24"
    # Synthesis infers clock gates, and its hints ask for them to be read as enables.
    echo "clock_gates: as_enables"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    echo "hints: ['in/stages']"
    echo "threads: ${NUM_THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_WALL_S:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
  } > "$dir/job.yaml"
}

prepare() {
  local dir=$1 netlist=$2
  rm -rf "$dir"
  mkdir -p "$dir/in"
  cp "$syn_dir/reference/ref.v" "$syn_dir/reference/ref.v.boxes" "$dir/in/"
  cp -r "$syn_dir/stages" "$dir/in/stages"
  strip_scan_outputs "$netlist" "$dir/in/net.v"
  write_job "$dir"
}

case "$1" in
  reference)
    mkdir -p "$syn_dir/reference"
    lib_args=()
    for lib in $SYN_LIBS $MACRO_LIBS; do
      lib_args+=(--lib "$lib")
    done
    gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" --remove-port scan_out \
      --findings "$syn_dir/reference/findings.txt" -o "$syn_dir/reference/ref.v" $RTL_FILES

    # Registers that the reset sets, for the ends of the scan chains
    prepare "$syn_dir/resets" "$syn_dir/$DESIGN_TOP.v"
    (cd "$syn_dir/resets" && eqcheck resets --config job.yaml --design 2 > resets.txt)
    awk '$1 == "set" { print $3 }' "$syn_dir/resets/resets.txt" > "$syn_dir/reset_registers.txt"
    head -1 "$syn_dir/resets/resets.txt"
    ;;
  prove)
    work=$(realpath -m "$3")
    prepare "$work" "$(realpath "$2")"
    cd "$work"
    eqcheck --config job.yaml > verdict.txt 2>&1 && status=0 || status=$?
    grep -E "Verdict|difference" verdict.txt | tail -3
    exit $status
    ;;
  against)
    # This level's synthesis against another level's RTL ($2 is that level's
    # synthesis folder). The macros' clock pins, which this level gates
    # differently on purpose, are tied to the clock port on both sides, so that
    # every register, port and other macro pin is compared.
    golden_dir=$(realpath "$2")
    work=$(realpath -m "$4")
    rm -rf "$work"
    mkdir -p "$work/in"
    cp "$golden_dir/reference/ref.v" "$golden_dir/reference/ref.v.boxes" "$work/in/"
    cp -r "$syn_dir/stages" "$work/in/stages"
    strip_scan_outputs "$(realpath "$3")" "$work/in/net.v"
    for side in ref.v net.v; do
      python3 - "$work/in/$side" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
count = 0
def tie(match):
    global count
    body, moved = re.subn(r'\.(clk|rclk|wclk)\(([^()]*)\)', lambda pin: '.%s(clk)' % pin.group(1), match.group(0))
    count += moved
    return body
text = re.sub(r'\n\s*(fakeram7_256x3[24]|fakeregfile_64x64)\s+\S+\s*\(.*?\);', tie, text, flags=re.S)
if count != 10:
    sys.exit('against: %d macro clock pins in %s, not 10' % (count, path))
open(path, 'w').write(text)
print('%s: %d macro clock pins tied to clk' % (path, count))
PY
    done
    write_job "$work"
    cd "$work"
    eqcheck --config job.yaml > verdict.txt 2>&1 && status=0 || status=$?
    grep -E "Verdict|difference" verdict.txt | tail -3
    exit $status
    ;;
  selftest)
    # The buffer in front of r_valid becomes an inverter; only exit 1 (a
    # difference found) counts as a pass of the self-test.
    work=$(realpath -m "$3")
    rm -rf "$work"
    mkdir -p "$work"
    python3 - "$(realpath "$2")" "$work/bad.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
driver = re.compile(r'(\n\s*)BUF\w+(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\(r_valid\)\);)')
text, count = driver.subn(r'\1INVx2_ASAP7_75t_R\2', text, count=1)
if count != 1:
    sys.exit('self-test: no buffer drives r_valid')
open(sys.argv[2], 'w').write(text)
PY
    prepare "$work/run" "$work/bad.v"
    cd "$work/run"
    eqcheck --config job.yaml > verdict.txt 2>&1 && status=0 || status=$?
    grep -E "Verdict" verdict.txt | tail -1
    if [ "$status" -ne 1 ]; then
      echo "self-test FAIL: an inverted r_valid gave exit $status, not 1"
      exit 1
    fi
    echo "self-test PASS: an inverted r_valid is found (exit 1)"
    ;;
esac
