#!/bin/bash
# One unit of the module-by-module proof: the earlier level's RTL of the unit against this level's proof
# copy, synthesized, and that netlist against the proof copy's own RTL.
# Usage: module_proof.sh TOP PARAMETER CLOCK RESET BOXES WORK   (a dash for an empty field)
# Reads GOLDEN_SOURCES and CANDIDATE_SOURCES (files), SLOW_LIBS and PROOF_MACRO_LIBS.
# Prints "against N own N" with each check's exit status: 0 equivalent, 1 different, 2 no answer.
set -uo pipefail

top=$1 parameter=$2 clock=$3 reset=$4 boxes=$5
work=$(realpath -m "$6")
libs="$SLOW_LIBS $PROOF_MACRO_LIBS"
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate/stages"

lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
ref_args=()
synth_options=""
if [ "$parameter" != "-" ]; then
  ref_args+=(-G "$parameter")
  synth_options="-parameter $parameter"
fi
if [ "$boxes" != "-" ]; then
  for box in ${boxes//,/ }; do
    ref_args+=(--blackbox "$box")
    synth_options="$synth_options -blackbox $box"
  done
  ref_args+=(--boxes-by-parameters)
  synth_options="$synth_options -boxes_by_parameters"
fi

# REFERENCES
gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" --findings "$work/golden/findings.txt" \
  -o "$work/golden/ref.v" $GOLDEN_SOURCES > "$work/golden/ref.log" 2>&1 || { tail -5 "$work/golden/ref.log"; exit 4; }
gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" --findings "$work/candidate/findings.txt" \
  -o "$work/candidate/ref.v" $CANDIDATE_SOURCES > "$work/candidate/ref.log" 2>&1 || { tail -5 "$work/candidate/ref.log"; exit 4; }

# CANDIDATE NETLIST
# Registers keep their RTL names and polarity, so that the stage hints pair them.
cat > "$work/candidate/synth.tcl" <<TCL
foreach lib {$libs} { read_liberty \$lib }
set_thread_count ${NUM_THREADS:-4}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top $synth_options $(echo $CANDIDATE_SOURCES)
link_design $top
synthesize -stages $work/candidate/stages
write_hints $work/candidate/stages
write_netlist -flat $work/candidate/net.v
TCL
gatesyn "$work/candidate/synth.tcl" > "$work/candidate/synth.log" 2>&1 || { tail -5 "$work/candidate/synth.log"; exit 4; }

# JOBS
write_job() {
  local dir=$1 reference=$2 hints=$3
  mkdir -p "$dir/in"
  cp "$reference" "$reference.boxes" "$dir/in/"
  cp "$work/candidate/net.v" "$dir/in/net.v"
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    if [ "$clock" != "-" ]; then
      echo "clock: ['$clock']"
    fi
    if [ "$reset" != "-" ]; then
      echo "mode: reset"
      echo "reset: {$(echo "$reset" | sed 's/=/: /g; s/,/, /g')}"
      echo "reset_cycles: 24"
    else
      echo "mode: strict"
    fi
    if [ "$hints" = yes ]; then
      cp -r "$work/candidate/stages" "$dir/in/stages"
      echo "hints: ['in/stages']"
    fi
    echo "threads: ${NUM_THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_WALL_S:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
  } > "$dir/job.yaml"
}
run_job() {
  (cd "$1" && eqcheck --config job.yaml > verdict.txt 2>&1)
  local status=$?
  grep -E "Verdict" "$1/verdict.txt" | tail -1 | sed 's/^.*\] //' > "$1/verdict_line.txt"
  return $status
}

write_job "$work/against" "$work/golden/ref.v" no
write_job "$work/own" "$work/candidate/ref.v" yes
run_job "$work/against"; against=$?
run_job "$work/own"; own=$?
echo "against $against own $own"
