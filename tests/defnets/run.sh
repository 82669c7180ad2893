#!/bin/sh
# The DEF net comparison on two small DEF files and on a DEF without a NETS section
# tests/defnets/run.sh, from the top of the checkout. Net a has the same
# segments in another order (unchanged), b gains a pin and a segment
# (touched), c has a moved segment (untouched) and d is new.

set -u
dir=tests/defnets
passed=0
failed=0
work=$(mktemp -d)

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1)); echo "ok: $2"
  else
    failed=$((failed + 1)); echo "failed: $2"
  fi
}

python3 scripts/compare_def_nets.py $dir/base.def $dir/eco.def $dir/touched.txt > "$work/eco.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qx "added d" "$work/eco.log" &&
   grep -qx "changed touched b: connections and wires, 1 of 1 segments kept, 2 after" "$work/eco.log" &&
   grep -qx "changed untouched c: wires, 0 of 1 segments kept, 1 after" "$work/eco.log" && ! grep -q " a:" "$work/eco.log" &&
   grep -qx "nets before 3, after 4; added 1, removed 0; wiring changed 2 (1 touched, 1 untouched); segments of the changed nets kept 1 of 2" "$work/eco.log"; then
  result ok "a reordered net is unchanged, a touched and an untouched change are told apart"
else
  result failed "touched and untouched changes (exit $status):"; cat "$work/eco.log"
fi

grep -v "^NETS\|^END NETS" $dir/base.def > "$work/broken.def"
python3 scripts/compare_def_nets.py $dir/base.def "$work/broken.def" > "$work/broken.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "has no NETS section" "$work/broken.log"; then
  result ok "a DEF without a NETS section fails"
else
  result failed "a DEF without a NETS section (exit $status)"; cat "$work/broken.log"
fi

rm -rf "$work"
echo "defnets: $passed passed, $failed failed"
[ $failed -eq 0 ]
