#!/usr/bin/env bash
# ============================================================================
# prove_survivor.sh
# Sequential equivalence of one mutant against the RTL
# ============================================================================

set -uo pipefail

name=${1:?usage: tools/prove_survivor.sh NAME [OUT_DIR]}
out_root=${2:-build/survivors}
wall_s=${SURVIVOR_WALL_S:-900}
threads=${THREADS:-4}
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}

result() {
  echo "SURVIVOR $name: $1"
  [ "$1" = "${1#proved}" ] && exit 1
  exit 0
}

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

dir=$(mkdir -p "$out_root/$name" && realpath "$out_root/$name")
start=$(date +%s)
bash scripts/survivor_mutant.sh "$name" "$dir" 2> /dev/null \
  || result "undecided ($(cat "$dir/failed" 2> /dev/null || echo "no mutant"))"
mkdir -p "$dir/in"
level=$(cat "$dir/level")
mapfile -t files < "$dir/golden.f"
mapfile -t candidate_files < "$dir/candidate.f"

case $level in
  lrp_part)
    clocks="'clk'"
    resets="rst_n: 0"
    macros="fakeram_256x64"
    ;;
  lrp_top)
    clocks="'clk', 'reg_clk'"
    resets="rst_n: 0, reg_rst_n: 0"
    macros="fakeram_256x64 fakeram_32x46"
    ;;
  *)
    result "undecided (unknown level $level)"
    ;;
esac

# ----------------------------------------------------------------------------
# Reference of the original RTL
# ----------------------------------------------------------------------------

libs=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done
for lib in "${libs[@]}"; do
  cp "$lib" "$dir/in/"
done

gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") \
  $(printf -- '--blackbox %s ' $macros) --findings "$dir/findings.txt" \
  -I rtl -o "$dir/in/ref.v" "${files[@]}" > "$dir/ref.log" 2>&1 \
  || result "undecided (reference failed, see $dir/ref.log)"

# ----------------------------------------------------------------------------
# Mutated design as gates
# ----------------------------------------------------------------------------

# An x that proc leaves on a mux input is dropped for the other input and
# any left over is tied low. The reference keeps its x free, so a reachable
# x shows as a difference, never as a proof.
yosys -q -l "$dir/candidate.log" -p "
  $(printf 'read_liberty -lib %s; ' "${libs[@]}")
  read_slang $(tr '\n' ' ' < "$dir/tops") -Irtl --ignore-timing --ignore-assertions ${candidate_files[*]}
  $(cat "$dir/placement.ys")
  $([ -s "$dir/placement.ys" ] && echo "select -assert-count 1 t:*_mutant")
  hierarchy -top $level
  proc
  flatten
  opt_expr -mux_undef
  memory
  opt_clean
  techmap
  opt_expr -mux_undef
  setundef -zero
  opt_clean
  write_verilog -noattr -noexpr $dir/in/net.v" > /dev/null 2>&1 \
  || result "undecided (gate netlist failed, see $dir/candidate.log)"

# ----------------------------------------------------------------------------
# Equivalence from reset
# ----------------------------------------------------------------------------

# Both designs start from the same reset and then take the same inputs on
# every tick, scan_en included. The memories stay boxes compared at every
# pin, a stronger claim than equal contents.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(cd "$dir" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"
  echo "mode: reset"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [$clocks]"
  echo "reset: {$resets}"
  echo "reset_cycles: 6"
  [ "$level" = lrp_top ] && echo "control_rule: off"
  echo "budget_wall_s: $wall_s"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$dir/job.yaml"

(cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$dir/run.log" | tail -1 | cut -c1-160)

case $status in
  0) result "proved ($seconds s; $verdict)" ;;
  1) result "refuted ($seconds s; difference in $dir/difference.vcd)" ;;
  *) result "undecided ($seconds s; exit $status; ${verdict:-no verdict})" ;;
esac
