#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "FOUR-STATE FAIL"
  exit 1
}

variant=reset
plusargs=()
case "${1:-}" in
  "") ;;
  --rst-n-never-low)
    variant=rst_n_never_low
    plusargs=(+rst_n_never_low)
    ;;
  *)
    echo "usage: $0 [--rst-n-never-low]"
    exit 2
    ;;
esac

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

work=${FOUR_STATE_DIR:-build/four_state}/$variant
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# SRAM MODELS
# The kit's models use mem before declaring it, which Icarus rejects. Each run
# copies them here with the declaration moved up to the other registers.
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  source_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v
  [ -f "$source_model" ] || fail "missing SRAM model: $source_model"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "$source_model" > "$work/$macro.v"
  grep -m1 -E '\bmem\b' "$work/$macro.v" | grep -q '^  reg \[DATA_WIDTH-1:0\] mem ' ||
    fail "the declaration of mem was not moved in $macro.v"
done

# CELL MODELS
# The clock gate uses the functional model of sky130_fd_sc_hd__sdlclkp_1,
# which needs the latch primitive from primitives.v. Both files are read as
# libraries, so only the cells in use are elaborated. An empty UNIT_DELAY keeps
# the cells at zero delay and the build log free of warnings.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for library in primitives.v sky130_fd_sc_hd.v; do
  [ -f "$cells/$library" ] || fail "missing cell library: $cells/$library"
done

# BUILD
# The testbench goes first, so that its timescale also covers the RTL and the
# SRAM models, which have none. The SRAM delays are in ns.
# FOUR_STATE_DESIGN names another design file, such as the ECO's patched copy.
# Icarus cannot run concurrent assertions, so it leaves them out; Verilator
# runs them in the bench.
design_file=${FOUR_STATE_DESIGN:-design.json}
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") ||
  fail "cannot read the file list from $design_file"
start=$EPOCHREALTIME
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s classifier_reset_tb -o "$work/classifier_reset.vvp" \
  tests/four_state/classifier_reset_tb.sv $rtl_files \
  "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1
status=$?
built=$EPOCHREALTIME
if [ $status -ne 0 ]; then
  tail -n 20 "$work/build.log"
  fail "the simulation could not be built, see $work/build.log"
fi

# SIMULATION
timeout 60 vvp -n "$work/classifier_reset.vvp" "${plusargs[@]}" > "$work/simulation.log" 2>&1
status=$?
finished=$EPOCHREALTIME
timing=$(awk -v start="$start" -v built="$built" -v finished="$finished" \
  'BEGIN { printf "build %.1f s, simulation %.1f s", built - start, finished - built }')
if [ $status -ne 0 ]; then
  grep -v '^FOUR-STATE ' "$work/simulation.log" | tail -n 20
  echo "$timing"
  fail "the simulation did not finish (exit $status), see $work/simulation.log"
fi
sed -n '/^rst_n /,/^FOUR-STATE /p' "$work/simulation.log" | grep -v '^FOUR-STATE '
echo "$timing"
grep -q '^FOUR-STATE FAIL' "$work/simulation.log" && fail "unknown or nonzero outputs after reset"
grep -q '^FOUR-STATE PASS' "$work/simulation.log" || fail "the testbench gave no verdict"
echo "FOUR-STATE PASS"
