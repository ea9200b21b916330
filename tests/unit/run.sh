#!/bin/bash
# usage: tests/unit/run.sh [fft64 bin_select ifft1024 ...]
set -u
cd "$(dirname "$0")/../.."

out=${UNIT_OUT:-build/unit}
mkdir -p "$out"
failures=0
summary=()

rtl="rtl/ipfb_pkg.sv rtl/twiddle_64_pkg.sv rtl/twiddle_1024_pkg.sv"
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl="$rtl $file" ;;
  esac
done
models="$(ls macros/*.sv tests/models/*.sv)"

selected() {
  [ ${#selection[@]} -eq 0 ] && return 0
  local name
  for name in "${selection[@]}"; do
    [ "$name" = "$1" ] && return 0
  done
  return 1
}

# build NAME TOP [verilator options]
build() {
  local name=$1 top=$2
  shift 2
  local start=$SECONDS
  if verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$out/obj_$name" --top-module "$top" -o sim \
       "$@" $rtl $models "tests/unit/$top.sv" > "$out/$name.build.log" 2>&1; then
    summary+=("$(printf '%-28s %-6s %4d s' "build $name" pass $((SECONDS - start)))")
    return 0
  fi
  summary+=("$(printf '%-28s %-6s %4d s' "build $name" FAIL $((SECONDS - start)))")
  failures=$((failures + 1))
  return 1
}

# run NAME LABEL [plusargs]
run() {
  local name=$1 label=$2
  shift 2
  local log="$out/$label.log"
  local start=$SECONDS
  local result=FAIL
  if [ -x "$out/obj_$name/sim" ] && "$out/obj_$name/sim" "$@" > "$log" 2>&1 \
       && grep -q PASS "$log" && ! grep -qE 'FAIL|%Error' "$log"; then
    result=pass
  else
    failures=$((failures + 1))
  fi
  summary+=("$(printf '%-28s %-6s %4d s' "run $label" $result $((SECONDS - start)))")
}

selection=("$@")

# vectors from the reference model
start=$SECONDS
if ! python3 model/make_unit_vectors.py --out "$out" > "$out/vectors.log" 2>&1; then
  echo "vector generation failed, see $out/vectors.log"
  exit 1
fi
summary+=("$(printf '%-28s %-6s %4d s' "vectors" pass $((SECONDS - start)))")

if selected fft64; then
  build fft64 fft64_tb && run fft64 fft64 +vectors=$out/fft64
fi

if selected bin_select; then
  for channels in 8 16 18; do
    build bin_select_$channels bin_select_tb -GCHANNELS=$channels \
      && run bin_select_$channels bin_select_$channels +vectors=$out/bin_select_$channels
  done
fi

if selected ifft1024; then
  if build ifft1024 ifft1024_tb; then
    run ifft1024 ifft1024 +vectors=$out/ifft1024 +frames=14
    run ifft1024 ifft1024_stalls +vectors=$out/ifft1024 +frames=14 +stall=30 +burst=2 +gap=300
  fi
fi

if selected twiddle_multiplier; then
  build twiddle_multiplier twiddle_multiplier_tb && run twiddle_multiplier twiddle_multiplier
fi

if selected stitch_buffer; then
  if build stitch_buffer stitch_buffer_tb; then
    run stitch_buffer stitch_buffer
    run stitch_buffer stitch_buffer_stalls +passes=10 +stall=30 +early=25
  fi
fi

if selected stream_out; then
  if build stream_out stream_out_tb; then
    run stream_out stream_out
    run stream_out stream_out_backpressure +frames=8 +ready=40 +gap=50
  fi
fi

if selected corner_turn; then
  for channels in 8 16 18; do
    build corner_turn_$channels corner_turn_tb -GCHANNELS=$channels \
      && run corner_turn_$channels corner_turn_$channels
  done
fi

if selected deskew; then
  build deskew deskew_tb && run deskew deskew
fi

if selected apb_regs; then
  build apb_regs apb_regs_tb && run apb_regs apb_regs
fi

printf '%s\n' "${summary[@]}"
if [ $failures -ne 0 ]; then
  echo "$failures failures, logs in $out"
  exit 1
fi
echo "all unit tests pass"
