#!/bin/bash
# Murphi protocol models: generate, compile, check
#
# usage: model/murphi/run.sh [-D NAME=VALUE]... [MODEL.m]...
#
# Without MODEL.m every model in model/murphi/ is checked. -D replaces the
# value of a constant in a copy of each model that has it, under
# build/murphi/; a constant that no model has is an error. The exit
# status is non-zero when any check fails, a model does not build, or a run
# does not complete within LIMIT seconds.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/murphi
limit=${LIMIT:-300}
threads=2

defs=()
models=()
while [ $# -gt 0 ]; do
  case $1 in
    -D) defs+=("$2"); shift 2 ;;
    -D*) defs+=("${1#-D}"); shift ;;
    -h|--help) sed -n '4,9p' "$0" | sed 's/^# \{0,1\}//'; exit 0 ;;
    *) models+=("$1"); shift ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=("$root"/model/murphi/*.m)
fi

if ! command -v rumur >/dev/null; then
  echo "rumur not found (apt-get install -y rumur)" >&2
  exit 2
fi
mkdir -p "$out"

passed=0
failed=0
declare -A used
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  src=$out/$name.checked.m
  cp "$model" "$src"

  # constants
  for def in "${defs[@]+"${defs[@]}"}"; do
    key=${def%%=*}
    value=${def#*=}
    if grep -Eq "^[[:space:]]*$key[[:space:]]*:" "$src"; then
      sed -E -i "s/^([[:space:]]*$key[[:space:]]*:[[:space:]]*)[^;]*;/\1$value;/" "$src"
      used[$key]=1
    fi
  done

  # generate and compile
  if ! rumur --quiet --threads $threads --output "$out/$name.c" "$src" \
      || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failed=$((failed + 1))
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  took=$(( $(date +%s) - start ))
  states=$(grep -A2 '^State Space Explored' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "pass $name: $states (${took} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    echo "  trace in $out/$name.log:"
    grep -o 'Rule ".*" fired' "$out/$name.log" | sed 's/^Rule "\(.*\)" fired/    \1/'
    failed=$((failed + 1))
  fi
done

for def in "${defs[@]+"${defs[@]}"}"; do
  key=${def%%=*}
  if [ -z "${used[$key]+x}" ]; then
    echo "FAIL no model has a constant $key"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
