#!/bin/sh
# Arm product carry proof

set -u

# Read the bit count and the build folder
# prove_carry.sh BITS proves that carry bits BITS-1 to 0 of gain_product are 0 for every phase, theta and gain.
bits=$1
build=${2:-build/formal}
mkdir -p "$build"
if ! command -v yosys >/dev/null 2>&1; then
  echo "prove_carry: yosys is not installed"
  exit 1
fi

# Prove each arm with the SAT solver
status=0
for subtract in 0 1; do
  arm=$([ $subtract = 0 ] && echo A || echo B)
  script=$build/carry_${bits}_$subtract.ys
  log=$build/carry_${bits}_$subtract.log
  cat > "$script" <<EOT
read_slang rtl/field_mapper_pkg.sv rtl/field_mapper_grade_base.sv tests/unit/datapath_fa_cell.sv rtl/full_adder.sv rtl/carry_save_tree.sv rtl/gain_product.sv --top gain_product -G SUBTRACT=$subtract
hierarchy -top gain_product
proc
flatten
opt -fast
sat -prove carry[$((bits - 1)):0] $bits'd0
EOT
  yosys -s "$script" > "$log" 2>&1
  if grep -q "no model found: SUCCESS" "$log"; then
    echo "prove_carry: arm $arm: carry bits $((bits - 1)) to 0 are always 0, proved"
  elif grep -q "model found: FAIL" "$log"; then
    echo "prove_carry: arm $arm: carry bits $((bits - 1)) to 0 can be 1, counterexample in $log"
    status=1
  else
    echo "prove_carry: arm $arm: the proof did not finish, see $log"
    status=1
  fi
done
exit $status
