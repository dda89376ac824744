#!/usr/bin/env bash
# Fails when a file of the checkout outside tools/ names one of the team's tools
set -uo pipefail
cd "${1:-.}" || { echo "tool-names: FAIL, no folder ${1:-.}"; exit 1; }

pattern='gatesyn|laypnr|poppy|eqcheck'
files=$(git ls-files --cached --others --exclude-standard) || { echo "tool-names: FAIL, cannot list the checkout's files"; exit 1; }

read_count=0
named=0
while IFS= read -r file; do
  case "$file" in
    tools/*) continue ;;
  esac
  [ -f "$file" ] || continue
  read_count=$((read_count + 1))
  if grep -I -i -n -E "$pattern" "$file" | sed "s|^|$file:|"; then
    named=$((named + 1))
  fi
done <<< "$files"

if [ "$read_count" -eq 0 ]; then
  echo "tool-names: FAIL, no file read"
  exit 1
fi
if [ "$named" -gt 0 ]; then
  echo "tool-names: FAIL, $named of $read_count files outside tools/ name a tool"
  exit 1
fi
echo "tool-names: PASS, $read_count files outside tools/ read"
