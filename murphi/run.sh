#!/bin/bash
# Murphi models: each design must pass, each listed rule removal must fail
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIMEOUT:-300}

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (the models need the Debian package rumur and a C compiler)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# name model variant threads [sed edits of the constants]
build() {
  local name=$1 model=$2 variant=$3 count=$4
  shift 4
  sed -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$@" "$root/murphi/$model.m" > "$out/$name.m" &&
  rumur --quiet --threads "$count" --deadlock-detection stuck \
    --output "$out/$name.c" "$out/$name.m" &&
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# the checker exits 0 only with no error, and a run past the limit fails
check() {
  local name=$1 start status
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  echo "$name: exit $status, $(($(date +%s) - start)) s, $(grep -o '[0-9]* states' "$out/$name.log" | tail -1)"
  return $status
}

failures=0
passes=0

design() {
  local name=$1
  if build "$1" "$2" 0 "$threads" "${@:3}" && check "$name" \
     && grep -q "No error found" "$out/$name.log"; then
    passes=$((passes + 1))
  else
    echo "FAIL: $name"
    failures=$((failures + 1))
  fi
}

# A model without a rule must fail with one of the given messages, which
# shows that the checks can fail and that the rule is needed. With several
# threads the first counterexample found can differ from run to run.
# name model variant message [sed edits]
expect_failure() {
  local name=$1 model=$2 variant=$3 message=$4
  shift 4
  if ! build "$name" "$model" "$variant" "$threads" "$@"; then
    echo "FAIL: $name does not build"
    failures=$((failures + 1))
    return
  fi
  check "$name"
  if grep -Eq "error trace|liveness property .* violated" "$out/$name.log" \
     && grep -Eq "$message" "$out/$name.log"; then
    passes=$((passes + 1))
  else
    echo "FAIL: $name was expected to fail with \"$message\""
    failures=$((failures + 1))
  fi
}

removal() {
  expect_failure "$1_v$2" "$@"
}

design protocol protocol
design pipeline pipeline
design pipeline_2way pipeline -e 's/^  WAYS: 1;/  WAYS: 2;/' \
  -e 's/^  CHECK_LINES: 2;/  CHECK_LINES: 3;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/'
design pipeline_scrub pipeline -e 's/^  SCRUBS: 0;/  SCRUBS: 1;/' \
  -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/'
# two cached lines in one set, so that a hit in one way meets a drop of the other
pipeline_warm=(-e 's/^  WAYS: 1;/  WAYS: 2;/' -e 's/^  WARM: 0;/  WARM: 1;/'
  -e 's/^  CHECK_LINES: 2;/  CHECK_LINES: 3;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/')
design pipeline_warm pipeline "${pipeline_warm[@]}"

removal protocol 3 "one owner of each check line"
removal protocol 4 "quiet state is consistent"
removal protocol 5 "fill leaves a waiting request unapplied"
removal protocol 6 "(parent-line|root) return that no fetch expects"
removal protocol 7 "data commands to one data line out of acceptance order"
removal protocol 8 "one copy of each parent line|quiet state is consistent"
removal protocol 9 "quiet state is consistent"
removal protocol 10 "quiet state is consistent"
removal protocol 11 "deadlock"
removal pipeline 3 "one owner of each check line"
removal pipeline 4 "out of acceptance order"
removal pipeline 5 "check word that does not match its data|quiet state is consistent|holds the latest"
removal pipeline 6 "fill leaves a waiting request unapplied"
removal pipeline 7 "fill leaves a waiting request unapplied"
removal pipeline 8 "out of acceptance order"
removal pipeline 9 "data other than the last write before it"
removal pipeline 10 "out of acceptance order|data other than the last write"
removal pipeline 11 "one owner of each check line"
removal pipeline 12 "holds the latest check words|check word that does not match|quiet state is consistent"
removal pipeline 17 "out of acceptance order|data other than the last write|check word that does not match"
expect_failure pipeline_warm_v18 pipeline 18 "out of acceptance order|data other than the last write|check word that does not match|quiet state is consistent" "${pipeline_warm[@]}"
# two replay entries are too few once the front end's request goes ahead of the replays
expect_failure pipeline_replay_2 pipeline 0 "replay buffer overflow" -e 's/^  REPLAY_DEPTH: 3;/  REPLAY_DEPTH: 2;/'

# victim-lock revision
protocol_lock=(-e 's/^  LOCK: 0;/  LOCK: 1;/' -e 's/^  WARM: 0;/  WARM: 1;/'
  -e 's/^  L1_WAYS: 1;/  L1_WAYS: 2;/' -e 's/^  PARENTS: 2;/  PARENTS: 3;/'
  -e 's/^  WB_DEPTH: 1;/  WB_DEPTH: 2;/')
pipeline_lock=(-e 's/^  LOCK: 0;/  LOCK: 1;/' -e 's/^  WARM: 0;/  WARM: 1;/'
  -e 's/^  WAYS: 1;/  WAYS: 2;/' -e 's/^  CHECK_LINES: 2;/  CHECK_LINES: 3;/'
  -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/')
taken="no miss takes a way whose line is being written back"

design protocol_lock protocol "${protocol_lock[@]}"
design pipeline_lock pipeline "${pipeline_lock[@]}"
expect_failure protocol_lock_v2 protocol 2 "one owner of each check line|other than the last write|quiet state is consistent" "${protocol_lock[@]}"
expect_failure protocol_lock_v12 protocol 12 "$taken" "${protocol_lock[@]}"
expect_failure protocol_lock_v13 protocol 13 "$taken" "${protocol_lock[@]}"
expect_failure pipeline_lock_v2 pipeline 2 "one owner of each check line|other than the last write|quiet state is consistent" "${pipeline_lock[@]}"
expect_failure pipeline_lock_v13 pipeline 13 "$taken" "${pipeline_lock[@]}"
expect_failure pipeline_lock_v14 pipeline 14 "$taken" "${pipeline_lock[@]}"

# CTRL.lock as a free input on the victim-lock revision, at cut sizes
protocol_lock_free=(-e 's/^  LOCK: 0;/  LOCK: 1;/' -e 's/^  LOCK_FREE: 0;/  LOCK_FREE: 1;/'
  -e 's/^  WARM: 0;/  WARM: 2;/' -e 's/^  L1_WAYS: 1;/  L1_WAYS: 2;/'
  -e 's/^  PARENTS: 2;/  PARENTS: 3;/' -e 's/^  WB_DEPTH: 1;/  WB_DEPTH: 2;/'
  -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/')
pipeline_lock_free=(-e 's/^  LOCK: 0;/  LOCK: 1;/' -e 's/^  LOCK_FREE: 0;/  LOCK_FREE: 1;/'
  -e 's/^  WARM: 0;/  WARM: 2;/' -e 's/^  WAYS: 1;/  WAYS: 2;/'
  -e 's/^  CHECK_LINES: 2;/  CHECK_LINES: 3;/' -e 's/^  REQUESTS: 4;/  REQUESTS: 3;/')
unfinished='liveness property "every run can finish" violated|deadlock'

design protocol_lock_free protocol "${protocol_lock_free[@]}"
design pipeline_lock_free pipeline "${pipeline_lock_free[@]}"
expect_failure protocol_lock_free_v14 protocol 14 "$taken" "${protocol_lock_free[@]}"
expect_failure protocol_lock_free_v15 protocol 15 "$unfinished" "${protocol_lock_free[@]}"
expect_failure pipeline_lock_free_v15 pipeline 15 "$taken" "${pipeline_lock_free[@]}"
expect_failure pipeline_lock_free_v16 pipeline 16 "$unfinished" "${pipeline_lock_free[@]}"

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
