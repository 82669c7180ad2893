#!/bin/sh
# Spare cells against the scan view and the project's own checks, on copies of the routed 1.0 and 1.1 databases
# tests/spares/run.sh FOLDER, from the top of the checkout. The routed databases are only read.

set -u
work=$(realpath -m "$1")
routed=build/flow/final.odb
routed_eco=build/eco/polarity/final.odb
used_flop=spare_3_2_flop0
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

# 1.1 databases: as built, and with one spare flop used as a functional flop
cp "$routed_eco" "$work/eco.odb" || exit 1
if ! $python tests/spares/add_spares.py --use-flop $used_flop "$work/eco.odb" "$work/used.odb" \
     > "$work/use_flop.log" 2>&1; then
  echo "spares: the database with a used spare flop could not be made, see $work/use_flop.log"
  exit 1
fi

# Lists of used spares: the used flop with its reason, a spare that is still
# tied, and a line without a reason
printf '# used spares\n%s functional flop of the test, on the clock of its nearest scan flop\n' $used_flop \
  > "$work/used_spares.txt"
printf '%s listed although its inputs are still tied\n' spare_0_0_flop0 > "$work/unused_spares.txt"
printf '%s\n' $used_flop > "$work/unreasoned_spares.txt"

# Every check on one database, each with its exit status in a file of its own
run_checks() {
  database=$1
  folder=$2
  mkdir -p "$folder/views"
  scan_view "$database" "$folder"
  floorplan_check "$database" "$folder"

  for name in scan_shift utilization hold_cells slvt_share; do
    make --no-print-directory check-$name CHECK_ODB="$database" CHECK_DIR="$folder/checks" > "$folder/$name.log" 2>&1
    echo $? > "$folder/$name.status"
  done
}

# The scan view and the floorplan check alone, with USED_SPARES as the caller sets it
scan_view() {
  mkdir -p "$2/views"
  $python flow/views_scan.py "$1" "$2/views/txdsp.v" "$2/views/txdsp_chains.txt" \
    > "$2/views_scan.log" 2>&1
  echo $? > "$2/views_scan.status"
}

floorplan_check() {
  make --no-print-directory floorplan-check FLOW_PLACED_ODB="$1" -o "$1" NUM_THREADS=4 > "$2/floorplan.log" 2>&1
  echo $? > "$2/floorplan.status"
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

# 1.1 as built with no list, the used flop unlisted and listed, a listed
# spare that is still a spare, and a list line without a reason
mkdir -p "$work/eco" "$work/unlisted" "$work/listed" "$work/unused" "$work/unreasoned"
scan_view "$work/eco.odb" "$work/eco"
floorplan_check "$work/eco.odb" "$work/eco"
scan_view "$work/used.odb" "$work/unlisted"
floorplan_check "$work/used.odb" "$work/unlisted"
make --no-print-directory check-scan_shift CHECK_ODB="$work/used.odb" CHECK_DIR="$work/unlisted/checks" \
  > "$work/unlisted/scan_shift.log" 2>&1
echo $? > "$work/unlisted/scan_shift.status"
export USED_SPARES="$work/used_spares.txt"
run_checks "$work/used.odb" "$work/listed"
check_netlist "$work/listed/views/txdsp.v" "$work/listed/views/txdsp_chains.txt" "$work/used.odb" "$work/listed"
USED_SPARES="$work/unused_spares.txt"
scan_view "$work/eco.odb" "$work/unused"
floorplan_check "$work/eco.odb" "$work/unused"
USED_SPARES="$work/unreasoned_spares.txt"
scan_view "$work/used.odb" "$work/unreasoned"
floorplan_check "$work/used.odb" "$work/unreasoned"
unset USED_SPARES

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

expect eco views_scan pass "6085 scan flops on 8 chains, 51 spare flops outside the chains$"
expect eco floorplan pass "6085 scan flops on 8 chains, 51 spare flops outside the chains$"

expect unlisted views_scan miss "$used_flop is named as a spare, but its CLK pin is on"
expect unlisted floorplan miss "^MISS $used_flop is named as a spare, but its CLK pin is on"
expect unlisted scan_shift miss "^MISS scan_shift: $used_flop is named as a spare"

expect listed views_scan pass "50 spare flops outside the chains, 1 used spare flops outside the chains"
expect listed views_scan pass "^used spare $used_flop: functional flop on the rising edge of clk_"
expect listed netlist pass "^PASS netlist: .*, 50 spare flops outside the chains, 1 used spare flops outside the chains"
expect listed floorplan pass "50 spare flops outside the chains, 1 used spare flops outside the chains"
expect listed scan_shift pass "^PASS scan_shift: .*, 50 spare flops outside the chains, 1 used spare flops outside the chains"
expect listed utilization pass "^PASS utilization: .*, 1 used spares counted as logic"
expect listed hold_cells pass "^PASS hold_cells: .*, 1 used spares counted as logic"
expect listed slvt_share pass "^PASS slvt_share: .*, 1 used spares counted as logic"

expect unused views_scan miss "spare_0_0_flop0 is listed as a used spare, but its CLK pin is tied"
expect unused floorplan miss "^MISS spare_0_0_flop0 is listed as a used spare, but its CLK pin is tied"
expect unreasoned views_scan miss "line 1 of .* is not a new spare's name followed by its reason"
expect unreasoned floorplan miss "^MISS line 1 of .* is not a new spare's name followed by its reason"

echo "spares: $passed passed, $failed failed"
[ $failed -eq 0 ]
