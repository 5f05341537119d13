#!/bin/sh
# Build or run one configuration of a protocol model:
#   check_model.sh build|run MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that this configuration must report.
set -u
step=$1
model=$2
name=$3
expect=$4
shift 4
build=build/model
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p $build

if [ "$step" = build ]; then
  cp model/$model.m $build/$name.m
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" $build/$name.m; then
      echo "FAIL $name: $model has no constant $constant"
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" $build/$name.m
  done
  rm -f $build/$name
  rumur --quiet --deadlock-detection stuck --threads 4 --pack-state off $build/$name.m -o $build/$name.c \
    || { echo "FAIL $name: rumur"; exit 1; }
  gcc -std=c11 -O2 -mcx16 $build/$name.c -o $build/$name -lpthread || { echo "FAIL $name: gcc"; exit 1; }
  exit 0
fi

if [ ! -x $build/$name ]; then
  echo "FAIL $name: verifier not built"
  exit 1
fi
start=$(date +%s)
timeout $limit $build/$name > $build/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]+[0-9]+ states," $build/$name.log | awk '{print $1}')

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" $build/$name.log; then
    echo "FAIL $name: $(grep -m1 -A2 'error trace for' $build/$name.log | tail -1 | sed 's/^[[:space:]]*//')"
    exit 1
  fi
  echo "PASS $name: ${states:-?} states, $seconds s"
else
  if [ $status -eq 0 ] || ! grep -q -F "$expect" $build/$name.log; then
    echo "FAIL $name: expected the error \"$expect\", see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: finds \"$expect\" after ${states:-?} states, $seconds s"
fi
