#!/bin/sh
# The GDS layer comparison on a copy of the 1.1 GDS with one shape added, and on an unreadable file
# tests/gds/run.sh FOLDER, from the top of the checkout. The 1.1 GDS is only read.

set -u
work=$(realpath -m "$1")
original=build/eco/polarity/final.gds
python=${PYTHON_EXE:-python3}
passed=0
failed=0
mkdir -p "$work"

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "ok: $2"
  else
    failed=$((failed + 1))
    echo "failed: $2"
  fi
}

# One box on M5, so M5 drawing must be the only layer listed
if ! $python tests/gds/draw_shape.py "$original" "$work/changed.gds" 50 0 > "$work/draw_shape.log" 2>&1; then
  echo "gds: the changed copy could not be made, see $work/draw_shape.log"
  exit 1
fi
$python scripts/compare_gds_layers.py "$original" "$work/changed.gds" > "$work/changed.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qx "layers that differ: M5 drawing (50/0)" "$work/changed.log" &&
   grep -q "^M5 drawing (50/0): differs, .* XOR area 1.0000 um2$" "$work/changed.log"; then
  result ok "one box on M5 is listed, alone"
else
  result failed "one box on M5 (exit $status, see $work/changed.log)"
fi

# A file that is no GDS
printf 'no stream\n' > "$work/broken.gds"
$python scripts/compare_gds_layers.py "$original" "$work/broken.gds" > "$work/broken.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "broken.gds cannot be read" "$work/broken.log"; then
  result ok "an unreadable file fails"
else
  result failed "an unreadable file (exit $status, see $work/broken.log)"
fi

echo "gds: $passed passed, $failed failed"
[ $failed -eq 0 ]
