#!/bin/sh
# Spare cells against the scan view and the project's own checks, on copies of the routed database
# tests/spares/run.sh FOLDER, from the top of the checkout. The routed database is only read.

set -u
work=$(realpath -m "$1")
routed=build/flow/final.odb
python="openroad -python -no_init -threads 4 -exit"
passed=0
failed=0
mkdir -p "$work"

# Databases: the release as built, with spare groups, and with one spare flop clocked
cp "$routed" "$work/base.odb" || exit 1
if ! $python tests/spares/add_spares.py "$work/base.odb" "$work/spares.odb" > "$work/add_spares.log" 2>&1 ||
   ! $python tests/spares/add_spares.py --clock-one-flop --verilog "$work/clocked.v" "$work/spares.odb" \
     "$work/clocked.odb" > "$work/clock_one_flop.log" 2>&1; then
  echo "spares: the databases could not be made, see $work/add_spares.log and $work/clock_one_flop.log"
  exit 1
fi

# Every check on one database, each with its exit status in a file of its own
run_checks() {
  database=$1
  folder=$2
  mkdir -p "$folder/views"

  $python flow/views_scan.py "$database" "$folder/views/txdsp.v" "$folder/views/txdsp_chains.txt" \
    > "$folder/views_scan.log" 2>&1
  echo $? > "$folder/views_scan.status"

  make --no-print-directory floorplan-check FLOW_PLACED_ODB="$database" -o "$database" NUM_THREADS=4 \
    > "$folder/floorplan.log" 2>&1
  echo $? > "$folder/floorplan.status"

  for name in scan_shift utilization hold_cells slvt_share; do
    make --no-print-directory check-$name CHECK_ODB="$database" CHECK_DIR="$folder/checks" > "$folder/$name.log" 2>&1
    echo $? > "$folder/$name.status"
  done
}

# The netlist read-back of a netlist and chain description against a database
check_netlist() {
  $python scripts/check_netlist.py "$1" "$2" "$3" build/flow/lib > "$4/netlist.log" 2>&1
  echo $? > "$4/netlist.status"
}

run_checks "$work/base.odb" "$work/base"
check_netlist "$work/base/views/txdsp.v" "$work/base/views/txdsp_chains.txt" "$work/base.odb" "$work/base"
run_checks "$work/spares.odb" "$work/spares"
check_netlist "$work/spares/views/txdsp.v" "$work/spares/views/txdsp_chains.txt" "$work/spares.odb" "$work/spares"

# The scan view refuses the clocked flop, so the read-back takes a netlist
# written from that database and the chain description of the spares.
run_checks "$work/clocked.odb" "$work/clocked"
check_netlist "$work/clocked.v" "$work/spares/views/txdsp_chains.txt" "$work/clocked.odb" "$work/clocked"

# Expected outcomes: exit status 0 or not, and a line that must or must not be in the log
expect() {
  folder=$1
  step=$2
  outcome=$3
  pattern=$4
  status=$(cat "$work/$folder/$step.status" 2>/dev/null || echo missing)
  case $step in
    scan_shift | utilization | hold_cells | slvt_share) log=$work/$folder/checks/$step.log ;;
    *) log=$work/$folder/$step.log ;;
  esac
  case $outcome in
    pass) [ "$status" = 0 ] && grep -q -- "$pattern" "$log" ;;
    quiet) [ "$status" = 0 ] && ! grep -q -- "$pattern" "$log" ;;
    miss) [ "$status" != 0 ] && [ "$status" != missing ] && grep -q -- "$pattern" "$log" ;;
  esac
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok: $folder $step $outcome"
  else
    failed=$((failed + 1))
    echo "failed: $folder $step $outcome (exit $status, see $log)"
  fi
}

for step in views_scan netlist floorplan scan_shift utilization hold_cells slvt_share; do
  expect base $step quiet "spare cells\|spare flops"
done

expect spares views_scan pass "6077 scan flops on 8 chains, 6 spare flops outside the chains"
expect spares netlist pass "^PASS netlist: .*, 6 spare flops outside the chains"
expect spares floorplan pass "6077 scan flops on 8 chains, 6 spare flops outside the chains"
expect spares scan_shift pass "^PASS scan_shift: .*, 6 spare flops outside the chains"
expect spares utilization pass "^PASS utilization: .* in spare cells"
expect spares hold_cells pass "^PASS hold_cells: .*, 54 spare cells"
expect spares slvt_share pass "^PASS slvt_share: .*, 54 spare cells counted apart"

expect clocked views_scan miss "spare_0_flop is named as a spare, but its CLK pin is on"
expect clocked netlist miss "spare_0_flop is named as a spare, but its CLK pin is on"
expect clocked floorplan miss "^MISS spare_0_flop is named as a spare"
expect clocked scan_shift miss "^MISS scan_shift: spare_0_flop is named as a spare"

# The clocked flop and its tie cell are no longer spares and count as logic.
expect clocked utilization pass "^PASS utilization"
expect clocked hold_cells pass "^PASS hold_cells: .*, 52 spare cells"
expect clocked slvt_share pass "^PASS slvt_share: .*, 52 spare cells counted apart"

echo "spares: $passed passed, $failed failed"
[ $failed -eq 0 ]
