#!/usr/bin/env bash
# Scan shift simulation of carluke_cps
#
# Usage: scripts/scan_shift.sh [netlist] [output folder] [chain list]
# The netlist defaults to build/final/carluke_cps.v and the output folder to build/scan_sim.
# A chain list written by the stitch, when given, must agree with the simulated chain lengths.

set -u

fail() {
    echo "scan_shift FAIL: $*"
    exit 1
}

# Resolve the arguments before moving to the checkout
caller=$PWD
absolute() {
    case $1 in
        /*|"") echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}
netlist=$(absolute "${1:-}")
build=$(absolute "${2:-}")
chain_list=$(absolute "${3:-}")
cd "${0%/*}/.." || fail "cannot enter the checkout"
netlist=${netlist:-build/final/carluke_cps.v}
build=${build:-build/scan_sim}
start=$SECONDS

# Find the tools, the cell models and the bench
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v timeout > /dev/null || fail "timeout not found"
command -v stdbuf > /dev/null || fail "stdbuf not found"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
models=("$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v")
for file in "${models[@]}" tb/cps_fault_pkg.sv tb/fakeram_256x64.v tb/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -z "$chain_list" ] || [ -f "$chain_list" ] || fail "chain list $chain_list not found"
mkdir -p "$build" || fail "cannot create $build"
echo "scan_shift: netlist $netlist"

# Count the scan structure in the netlist
grep -Eq '^\s*input \[15:0\] scan_in;' "$netlist" || fail "no 16-bit scan_in port in the netlist"
grep -Eq '^\s*output \[15:0\] scan_out;' "$netlist" || fail "no 16-bit scan_out port in the netlist"
flops=$(grep -Ec '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
plain=$(grep -Ec '^\s*DFF[A-Z]*x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
latches=$(grep -Ec '^\s*DLLx[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "scan_shift: $flops scan flops, $plain other flops, $latches DLL latches"
[ "$plain" -eq 0 ] || fail "$plain flops without scan in the netlist"
[ "$flops" -ge 16 ] || fail "only $flops scan flops in the netlist"

# Map every cell to the RVT model
# The kit has behavioral models for the RVT library only. The L and SL cells have the same
# functions and pins.
sed -E 's/(_ASAP7_75t_)(L|SL|SRAM)\b/\1R/g' "$netlist" > "$build/netlist_rvt.v" || fail "cannot write $build/netlist_rvt.v"

# List the SRAM instances for the bench to clear
mapfile -t srams < <(sed -nE 's/^\s*fakeram_256x64\s+(\\\S+|\S+)\s*\(.*$/\1/p' "$netlist")
[ "${#srams[@]}" -eq 16 ] || fail "${#srams[@]} fakeram_256x64 instances in the netlist, not 16"
for name in "${srams[@]}"; do
    echo "                dut.$name .memory[row] = 64'd0;"
    echo "                dut.$name .rd_out = 64'd0;"
done > "$build/sram_clear.vh"

# Read the chain lengths of the stitch
listed=()
if [ -n "$chain_list" ]; then
    mapfile -t listed < <(awk '
        /^chain [0-9]+ scan_in\[[0-9]+\]$/ { chain = $2; count[chain] = 0; chains++; next }
        /^  flop [^ ]+ [a-z]+$/ { count[chain]++; next }
        /^  latch [^ ]+$/ { next }
        /^  scan_out\[[0-9]+\]$/ { next }
        { printf "unparsed line %d: %s\n", NR, $0; bad = 1; exit }
        END {
            if (bad)
                exit 1
            for (chain = 0; chain < chains; chain++)
                printf "+length_%d=%d\n", chain, count[chain]
        }' "$chain_list")
    [ "${#listed[@]}" -eq 16 ] || { printf '%s\n' "${listed[@]}" | head -5; fail "cannot read 16 chains from $chain_list"; }
    echo "scan_shift: chain lengths from $chain_list: ${listed[*]#+length_*=}"
fi

# Compile the bench
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" \
    tb/scan_shift_tb.sv tb/cps_fault_pkg.sv tb/fakeram_256x64.v "${models[@]}" "$build/netlist_rvt.v" \
    > "$build/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -iE 'error|unknown module|syntax' "$build/iverilog.log" | head -20
    fail "iverilog exited with $status, see $build/iverilog.log"
fi
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Simulate with a time limit
echo "scan_shift: simulating"
timeout 1800 stdbuf -oL vvp -n "$build/scan_shift.vvp" +flops="$flops" +seed=1 "${listed[@]}" 2>&1 | tee "$build/vvp.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after 1800 s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -Eq '^(SCAN|BENCH) FAIL' "$build/vvp.log" && fail "see the FAIL lines above"
grep -q '^SCAN PASS' "$build/vvp.log" || fail "the simulation ended without a result"
echo "scan_shift PASS in $((SECONDS - start)) s"
