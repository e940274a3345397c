#!/bin/sh
# Symbol history readers

set -u

# Read the fault switch and the build folder
# history_readers.sh 0 lists every register that the symbol history reaches through logic alone, and passes when
# each is a FIR lane's P1 register on its lane's P1 clock, or the history itself on its own clock.
# history_readers.sh 1 reads a copy of the symbol input whose P0 valid register also reads the history, which the
# check must reject.
fault=$1
build=${2:-build/formal}
mkdir -p "$build"
for program in yosys python3; do
  if ! command -v "$program" >/dev/null 2>&1; then
    echo "history_readers: $program is not installed"
    exit 2
  fi
done

# Choose the symbol input's source
symbol_input=rtl/symbol_input.sv
if [ "$fault" = 1 ]; then
  symbol_input=$build/readers_symbol_input.sv
  sed 's/out_valid <= enter;/out_valid <= enter ^ history[0];/' rtl/symbol_input.sv > "$symbol_input"
  if cmp -s rtl/symbol_input.sv "$symbol_input"; then
    echo "history_readers: fault 1: the P0 valid register's line was not found, so no fault was planted"
    exit 2
  fi
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/symbol_input.sv|$symbol_input|")

# Write the script
# The history's fan-out is followed through every cell but a register. Registers are then the cells one step
# further, and each is named by its output wire and its clock wire.
script=$build/readers_$fault.ys
log=$build/readers_$fault.log
registers=$build/readers_${fault}_registers.txt
clocks=$build/readers_${fault}_clocks.txt
rm -f "$log" "$registers" "$clocks"
flops='t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch %u %u %u %u'
cat > "$script" <<EOT
read_slang tests/unit/datapath_icg_cell.sv tests/unit/datapath_fa_cell.sv sim/fakeram7_256x32.sv sim/fakeram7_64x28.sv $files --top field_mapper
hierarchy -top field_mapper
proc
flatten
opt_clean
select -assert-count 1 w:u_input.history
select -set reached w:u_input.history %co*:-\$dff,\$adff,\$aldff,\$dffsr,\$dlatch
select -set readers @reached %co $flops %i
tee -q -o $registers select -list @readers %co:+[Q] w:* %i
tee -q -o $clocks select -list @readers %ci:+[CLK] w:* %i
EOT

# Run Yosys
echo "history_readers: fault $fault: reading the design with $symbol_input"
if ! yosys -q -s "$script" > "$log" 2>&1 || [ ! -s "$registers" ] || [ ! -s "$clocks" ]; then
  echo "history_readers: fault $fault: Yosys did not list the readers, see $log"
  exit 2
fi

# Judge the readers
python3 - "$registers" "$clocks" "$fault" <<'EOT'
import re
import sys

registers_file, clocks_file, fault = sys.argv[1:]
reader = re.compile(r'field_mapper/u_fir\.g_lane\[(\d)\]\.u_lane\.g_group\[(\d+)\]\.held_(i|q|negative)$')
clock = re.compile(r'field_mapper/(u_fir\.g_lane\[\d\]\.u_lane\.p1_clk|u_input\.history_clk)$')
prefix = f'history_readers: fault {fault}:'

registers = [line.strip() for line in open(registers_file) if line.strip()]
clocks = [line.strip() for line in open(clocks_file) if line.strip()]
lanes = set()
groups = set()
failed = False
for name in registers:
    match = reader.match(name)
    if match:
        lanes.add(int(match.group(1)))
        groups.add((int(match.group(1)), int(match.group(2)), match.group(3)))
    elif name != 'field_mapper/u_input.history':
        print(f'{prefix} FAIL {name.split("/", 1)[1]} reads the history and is no P1 register')
        failed = True
for name in clocks:
    if not clock.match(name):
        print(f'{prefix} FAIL a reader is clocked by {name.split("/", 1)[1]}, not a P1 clock')
        failed = True
if lanes != set(range(8)):
    print(f'{prefix} FAIL P1 readers found in lanes {sorted(lanes)}, not in all eight')
    failed = True

print(f'{prefix} {len(groups)} P1 register vectors in {len(lanes)} lanes and the history itself read the history, '
      f'on {len(clocks)} clocks')
print(f'{prefix} {"FAIL" if failed else "PASS"}')
sys.exit(1 if failed else 0)
EOT
