#!/usr/bin/env bash
# ==============================================================================
# run.sh  Equivalence proofs of the surviving mutants
# ==============================================================================
#
# Run from the project root:
#   tb/proofs/run.sh [--fault] [--build FOLDER] [--jobs N] [SURVIVOR ...]
# It exits 0 only when every proof ends PASS.

set -u

build=build/proofs
fault=0
jobs=2
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --build) build="$2"; shift ;;
    --jobs)  jobs="$2"; shift ;;
    *)       selected+=("$1") ;;
  esac
  shift
done

root=$(pwd)
proofs="$root/tb/proofs"
mkdir -p "$build"
build=$(cd "$build" && pwd)
export TMPDIR=/tmp

# ------------------------------------------------------------------------------
# Survivors
# ------------------------------------------------------------------------------

# Every submodule of me_decision is cut out except those whose inputs the
# mutant changes in cycles where the submodule does not read them. Those are
# kept in both copies: u_predictor reads above_left_vector only at its start,
# u_format reads the result registers only while it sends, and u_above_1 is
# read in more cycles by survivor 106, with the macro's hold of its read data.
decision_cut="t:me_* t:\$paramod*me_* t:sram_*"

declare -A module keep when source_of
source_of=([u_predictor]=me_predictor [u_format]=me_result_format [u_above_1]=sram_1p_256x64)
module[93]=me_subpel_control;  keep[93]=""
module[94]=me_decision;        keep[94]="u_predictor"
module[102]=me_decision;       keep[102]="u_format"
module[106]=me_decision;       keep[106]="u_above_1 u_predictor"
module[27]=sram_2p_256x32;     keep[27]=""

# u_split reads above_blocks only through above_in ? above_blocks[...] : 0
# (me_split_loop.v line 269), so the rows above are compared only when
# above_in is high. Survivor 106 changes them in the top macroblock row.
when[106]="--when u_split.above_blocks=u_split.above_in"

# Survivor 27 clocks a bank's capture register in every cycle. The macro is
# cut out of both copies, and its read data, then a shared input, holds but
# in the cycle after a read, as the kit's model and Liberty give it. The
# wrapper has no reset.
when[27]="--reset none --held u_macro.B_DOUT=u_macro.B_MEN"

survivors=(27 93 94 102 106)
[ ${#selected[@]} -gt 0 ] && survivors=("${selected[@]}")

mutation_of() {
  if [ $fault = 1 ]; then
    case "${module[$1]}" in
      me_subpel_control) echo fault_subpel ;;
      sram_2p_256x32)    echo fault_bank ;;
      *)                 echo fault_decision ;;
    esac
  else
    echo "$1"
  fi
}

# ------------------------------------------------------------------------------
# Stage: mutant copy, cut design, miter
# ------------------------------------------------------------------------------

stage() {
  local survivor=$1
  local name=$survivor
  [ $fault = 1 ] && name=${survivor}_fault
  local folder="$build/$name"
  local top=${module[$survivor]}
  rm -rf "$folder"
  mkdir -p "$folder"

  python3 "$proofs/mutate.py" --rtl "$root/rtl" --mutation "$(mutation_of "$survivor")" \
    --out "$folder/mutant.v" || return 1

  local whole=""
  for instance in ${keep[$survivor]}; do
    whole="$whole ${source_of[$instance]}"
  done

  local design=""
  local library=""
  if [ "$top" = me_decision ]; then
    for file in me_predictor me_rate_constants me_band_queue me_cost_lane me_tracker \
                me_subpel_control me_split_loop me_result_format; do
      case " $whole " in
        *" $file "*) design="$design $root/rtl/$file.v" ;;
        *)           library="$library $root/rtl/$file.v" ;;
      esac
    done
    design="$design $root/rtl/sram_1p_256x64.v $root/rtl/clock_gate.v $proofs/sram_macro_model.v"
    design="$design $proofs/cell_models.v"
  fi
  if [ "$top" = sram_2p_256x32 ]; then
    design="$root/rtl/clock_gate.v $proofs/cell_models.v"
  fi

  {
    echo "read_verilog -sv $root/rtl/$top.v $folder/mutant.v $design"
    [ -n "$library" ] && echo "read_verilog -sv -lib $library"
    echo "hierarchy -check"
    echo "proc"
    if [ "$top" = me_decision ]; then
      for copy in $top ${top}_mutant; do
        selection=""
        for term in $decision_cut; do
          selection="$selection $copy/$term"
          [ "$term" = "${decision_cut%% *}" ] || selection="$selection %u"
        done
        for instance in ${keep[$survivor]}; do
          selection="$selection $copy/$instance %d"
        done
        echo "expose -evert$selection"
      done
    fi
    if [ "$top" = sram_2p_256x32 ]; then
      echo "expose -evert $top/u_macro ${top}_mutant/u_macro"
    fi
    echo "select -list $top/t:me_* $top/t:\$paramod* $top/t:sram_*"
    echo "write_json ports.json"
    echo "write_rtlil prepared.il"
  } > "$folder/prepare.ys"

  (cd "$folder" && yosys -q -l prepare.log prepare.ys > /dev/null) || return 1
  python3 "$proofs/miter.py" --ports "$folder/ports.json" --gold "$top" --gate "${top}_mutant" \
    ${when[$survivor]:-} --out "$folder/miter.sv" > "$folder/miter.log" || return 1
  cp "$proofs/survivor_$survivor.sby" "$folder/proof.sby"
}

# ------------------------------------------------------------------------------
# Proofs, two at a time
# ------------------------------------------------------------------------------

prove() {
  local survivor=$1
  local name=$survivor
  [ $fault = 1 ] && name=${survivor}_fault
  local folder="$build/$name"
  local start=$SECONDS
  rm -f "$build/$name.result"
  if ! stage "$survivor" > "$build/$name.stage.log" 2>&1; then
    echo "survivor $survivor: undecided (staging failed, see $build/$name.stage.log)" > "$build/$name.result"
    return
  fi
  (cd "$folder" && timeout 900 sby -f proof.sby > sby.log 2>&1)
  local status
  status=$(cat "$folder/proof/status" 2>/dev/null | awk '{print $1}')
  # A failed induction step only means that the engine could not decide
  local engine=""
  if [ "$status" = PASS ] || [ "$status" = FAIL ]; then
    engine=$(grep "summary: engine_[0-9] (.*) returned $status" "$folder/sby.log" | grep -v "for induction" \
             | head -1 | sed 's/.*engine_[0-9] (\(.*\)) returned.*/\1/')
  fi
  local seconds=$((SECONDS - start))

  # First compared output that differs, from the miter line of the assertion
  local failure=""
  local where
  where=$(grep -m 1 -o "failed assertion .* at miter.sv:[0-9]*\.[0-9.-]* step [0-9]*" "$folder/sby.log")
  if [ -n "$where" ]; then
    local line=${where#*miter.sv:}
    line=${line%%.*}
    local output
    output=$(sed -n "${line}p" "$folder/miter.sv" | sed 's/.*(\\\?gold\.\([^ =]*\) *==.*/\1/')
    failure=", $output differs at step ${where##* step }"
  fi

  case "$status" in
    PASS) verdict=proved ;;
    FAIL) verdict=failed ;;
    *)    verdict=undecided ;;
  esac
  echo "survivor $survivor: $verdict (${status:-no status}, ${seconds} s, ${engine:-no engine answered}$failure)" \
    > "$build/$name.result"
}

running=0
for survivor in "${survivors[@]}"; do
  if [ -z "${module[$survivor]:-}" ]; then
    echo "run.sh: unknown survivor $survivor" >&2
    exit 2
  fi
  prove "$survivor" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

result=0
for survivor in "${survivors[@]}"; do
  name=$survivor
  [ $fault = 1 ] && name=${survivor}_fault
  line=$(cat "$build/$name.result" 2>/dev/null || echo "survivor $survivor: undecided (no result)")
  echo "$line"
  case "$line" in *": proved "*) ;; *) result=1 ;; esac
done
exit $result
