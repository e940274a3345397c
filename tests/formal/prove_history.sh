#!/bin/sh
# Symbol history clear proof

set -u

# Read the fault switch and the build folder
# prove_history.sh 0 proves that no beat enters the symbol history between a reset and the next clear.
# prove_history.sh 1 feeds the link's run input from a free input, which the proof must reject.
fault=$1
build=${2:-build/formal}
mkdir -p "$build"
if ! command -v yosys >/dev/null 2>&1; then
  echo "prove_history: yosys is not installed"
  exit 2
fi

# Write the proof script
script=$build/history_$fault.ys
log=$build/history_$fault.log
trace=$build/history_$fault.vcd
steps=16
rm -f "$log" "$trace"
cat > "$script" <<EOT
read_slang tests/unit/datapath_icg_cell.sv rtl/field_mapper_pkg.sv rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/config_regs.sv rtl/symbol_input.sv tests/formal/history_clear.sv --top history_clear -G FAULT=$fault
hierarchy -top history_clear
proc
opt -fast

# Replace each clock gate by an enable on clk, which is exact at every clock edge
opt_expr -mux_undef t:\$dlatch %ci2:+[D,Y] t:\$mux %i
simplemap t:\$dlatch %co2:+[Q,A,B] t:\$logic_and %i
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch

# Prove every assertion by induction
chformal -lower
select -assert-count 5 t:\$assert
opt
sat -tempinduct -prove-asserts -maxsteps $steps -show-inputs -dump_vcd $trace
EOT

# Run the solver
echo "prove_history: fault $fault: reading reset_sync, config_regs and symbol_input"
echo "prove_history: fault $fault: proving by induction, at most $steps steps"
yosys -s "$script" > "$log" 2>&1
result=$?

# Report the outcome
if [ $result = 0 ] && grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "prove_history: fault $fault: no beat enters or leaves the history between a reset and the next clear, proved"
  exit 0
elif grep -q "model found for base case: FAIL" "$log"; then
  echo "prove_history: fault $fault: a check fails between a reset and the next clear, counterexample in $log and $trace"
  exit 1
else
  echo "prove_history: fault $fault: the proof did not finish, see $log"
  exit 2
fi
