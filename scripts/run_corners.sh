#!/usr/bin/env bash
# Run one layout check at SS and at FF, each corner in a session of its own
set -uo pipefail

check=$1
name=$(basename "$check" .tcl)
out=${CHECK_OUT:-build/checks/$name}
mkdir -p "$out"

for variable in CHECK_DEF CHECK_LEFS LIBS_SS LIBS_FF FUNC_SDC PLATFORM_DIR; do
  if [ -z "${!variable:-}" ]; then
    echo "$name: $variable is not set"
    exit 1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "$name: openroad is not on the path"
  exit 1
fi

# CHECK_SPEF_SS and CHECK_SPEF_FF give each corner parasitics of its own
export CHECK_UNANNOTATED_LIMIT=${CHECK_UNANNOTATED_LIMIT:-200}
status=0
for corner in ${CHECK_CORNERS:-SS FF}; do
  libs=LIBS_$corner
  spef=CHECK_SPEF_$corner
  report=$out/$corner.txt
  rm -f "$report"
  if [ -z "${!libs:-}" ]; then
    echo "$name: no corner $corner"
    exit 1
  fi
  CHECK_CORNER=$corner CHECK_LIBS="${!libs}" CHECK_REPORT=$report CHECK_SPEF="${!spef:-${CHECK_SPEF:-}}" \
    timeout "${CHECK_TIMEOUT:-1800}" openroad -no_init -exit -threads 4 "$check" > "$out/$corner.log" 2>&1
  result=$?
  if [ -s "$report" ]; then
    cat "$report"
  else
    tail -5 "$out/$corner.log"
    echo "$name at $corner: FAIL (no report, exit $result, log in $out/$corner.log)"
    result=1
  fi
  echo
  [ $result -eq 0 ] || status=1
  # The pin order is written once
  unset LANE_PINS_DOC
done
exit $status
