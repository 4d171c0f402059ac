#!/bin/sh
# Model checks of the bonded ordering protocol, the carrier selector and the finish-time loop

set -u

messages=$1
selector=$2
finish=$3
dir=${MODEL_DIR:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
only=${MODEL_CHECKS:-all}

mkdir -p "$dir"
summary="$dir/summary.txt"
: > "$summary"
failed=0
ran=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
for file in "$messages" "$selector" "$finish"; do
  if [ ! -f "$file" ]; then
    echo "model: $file not found"
    exit 1
  fi
done

report() {
  printf '%-16s %-6s %12s states %6s s  %s\n' "$1" "$2" "$3" "$4" "$5" | tee -a "$summary"
}

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, a pattern (grep -E) for the error that a known fault's counterexample ends with,
# or uncovered:COVER for a known fault that leaves the named cover, and only that one, never hit.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  case " $only " in
    *" all "* | *" $name "*) ;;
    *) return ;;
  esac
  ran=$((ran + 1))

  # Variant source
  source="$dir/$name.m"
  cp "$model" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : .*;" "$source"; then
      report "$name" FAIL - - "no constant $constant in $model"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done

  # Verifier
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering \
       "$source" --output "$dir/$name.c" > "$dir/$name.rumur.log" 2>&1; then
    report "$name" FAIL - - "rumur failed, see $dir/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 "$dir/$name.c" -o "$dir/$name" -lpthread > "$dir/$name.gcc.log" 2>&1; then
    report "$name" FAIL - - "gcc failed, see $dir/$name.gcc.log"
    failed=$((failed + 1))
    return
  fi

  # Run
  start=$(date +%s)
  timeout "$limit" "$dir/$name" > "$dir/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$dir/$name.log" | tail -n 1)
  [ -n "$states" ] || states=-

  if [ "$status" -eq 124 ]; then
    report "$name" FAIL "$states" "$seconds" "time-out after $limit s"
    failed=$((failed + 1))
  else
    message=$(grep -m 1 -A 2 "error trace for" "$dir/$name.log" | sed -n '3p' | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')
    unhit=$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$/\1/p' "$dir/$name.log" | head -n 1)
    unhit_count=$(grep -c '^[[:space:]]*cover ".*" not hit$' "$dir/$name.log")
    if [ "${expect#uncovered:}" != "$expect" ]; then
      cover=${expect#uncovered:}
      if [ "$status" -eq 1 ] && ! grep -q "error trace for" "$dir/$name.log" \
         && grep -qF "cover \"$cover\" not hit" "$dir/$name.log" && [ "$unhit_count" -eq 1 ]; then
        report "$name" ok "$states" "$seconds" "cover never hit: $cover"
      else
        report "$name" FAIL "$states" "$seconds" "expected only the cover \"$cover\" unhit: ${message:-${unhit:-exit status $status}}"
        failed=$((failed + 1))
      fi
    elif [ "$expect" = pass ]; then
      if [ -n "$unhit" ]; then
        report "$name" FAIL "$states" "$seconds" "cover never hit: $unhit"
        failed=$((failed + 1))
      elif [ "$status" -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
        report "$name" ok "$states" "$seconds" "no error"
      else
        report "$name" FAIL "$states" "$seconds" "${message:-exit status $status}"
        failed=$((failed + 1))
      fi
    elif [ "$status" -eq 1 ] && grep -q "1 error(s) found" "$dir/$name.log" \
         && printf '%s\n' "$message" | grep -Eq "$expect"; then
      report "$name" ok "$states" "$seconds" "counterexample: $message"
    else
      report "$name" FAIL "$states" "$seconds" "expected counterexample not found: ${message:-exit status $status}"
      failed=$((failed + 1))
    fi
  fi
}

# Messages: ordering, masks, pauses inside packets, settings
check order          "$messages" pass
check order_mask     "$messages" pass MASK_STREAM1=2
check pauses         "$messages" pass PAUSE_IN_PACKET=1 ORDER_CHECK=0
check settings       "$messages" pass PACKETS=2 WRITES=2

# Messages: faults of the interface as written, and of an earlier text
check window         "$messages" "packet outside the reorder window" ORDER_CHECK=1 SKEW0=4 SKEW1=4
check switch_cost    "$messages" "top costs a setting that the partition did not apply" \
  PACKETS=2 WRITES=2 FIX_SWITCH_COST=0
check switch_open    "$messages" "frame opened at the old setting while a setting is pending" \
  PACKETS=2 WRITES=2 SWITCH_WAIT=0

# Selector pipeline, with the 1.x early close and with grants
check selector       "$selector" pass
check selector_grant "$selector" pass EARLY_GRANT=1

# Selector: faults of the interface as written and of an earlier text, and the limits of the latencies
check selector_cost  "$selector" "top costs a setting that the partition did not apply" FIX_SWITCH_COST=0
check saturated      "$selector" "finish equals the cost-weighted outstanding bytes|finish is zero exactly" \
  SIGNED_FINISH=0
check early_release  "$selector" "choice on a finish time that misses a reported overhead charge" EARLY_RELEASE=1
check switch_hold    "$selector" "finish equals the cost-weighted outstanding bytes" SWITCH_HOLD=2

# Selector with grants: injected fault
check grant_hold     "$selector" "choice after an early close was granted" EARLY_GRANT=1 GRANT_FAULT=1

# Selector with the grant rules after 2.1 (2 packets, see doc/protocol_models.rst), and injected
# faults: the grant and then the granted frame's charge left out of the hold, and that hold one
# cycle short
check selector_keep  "$selector" pass EARLY_GRANT=2 PACKETS=2
check keep_grant_hold "$selector" "choice after an early close was granted" EARLY_GRANT=2 GRANT_FAULT=1
check keep_charge_hold "$selector" "choice while the charge of a granted early close is on its way" EARLY_GRANT=2 GRANT_FAULT=2
check keep_release   "$selector" "choice while the charge of a granted early close is on its way" EARLY_GRANT=2 EARLY_RELEASE=1

# Selector with the grant rules after 2.1 at 3 packets and one MODCOD write, where one carrier can
# hold two closed frames while the other asks, and the fault that counts such a carrier as one that
# can take a first word, which leaves the cover of that condition unhit
check selector_frames "$selector" pass EARLY_GRANT=2 PACKETS=3 WRITES=1
check keep_two_closed "$selector" "uncovered:after 2.1: two closed frames keep a free carrier from rules 1 and 3" \
  EARLY_GRANT=2 PACKETS=3 WRITES=1 GRANT_FAULT=3

# Selector with the grant rules after 2.1 and the wait conditions of a84dbc3 (selector_keep and
# selector_frames check them, with a wait limit of 2 counted cycles), and injected faults: a
# carrier that the mask of the words that wait leaves out may wait, one that is not eligible may
# wait, and the wait limit dropped
check keep_mask      "$selector" "early close waits while the (stream at the select stage|last data word's stream) leaves its carrier out" \
  EARLY_GRANT=2 PACKETS=2 GRANT_FAULT=4
check keep_eligible  "$selector" "early close waits while its carrier is not eligible" EARLY_GRANT=2 PACKETS=2 GRANT_FAULT=5
check keep_limit     "$selector" "no early close waits longer than its limit" EARLY_GRANT=2 PACKETS=2 GRANT_FAULT=6

# The count of 6ea96f8 (a cycle counts towards the wait limit only when its word at the select stage
# is one the waiting carrier could take), and injected faults: every cycle counts, as in a84dbc3, and
# every data word counts, the other carrier's later words included
check keep_count_every "$selector" "early close wait ended by its limit before L counted cycles" \
  EARLY_GRANT=2 PACKETS=2 GRANT_FAULT=7
check keep_count_tail "$selector" "early close wait ended by its limit before L counted cycles" \
  EARLY_GRANT=2 PACKETS=2 GRANT_FAULT=8

# Finish-time loop as built, with the deficit correction, at the tightest landing and rebuild bounds
check finish         "$finish" pass LANDING_BOUND=6 REBUILD_BOUND=16

# Finish-time loop: the RTL without the correction, and the bounds one cycle short
check finish_built   "$finish" "the cost-weighted outstanding bytes" FIX_DEFICIT=0
check finish_landing "$finish" "overhead charge lands later than the bound" LANDING_BOUND=5
check finish_rebuild "$finish" "rebuild ends later than the bound" REBUILD_BOUND=15

# Finish-time loop: injected faults
check fault_old_cost "$finish" "the cost-weighted outstanding bytes|choice among finish times" FAULT=1
check fault_dropped  "$finish" "the cost-weighted outstanding bytes|choice among finish times" FAULT=2
check fault_early    "$finish" "the cost-weighted outstanding bytes|choice among finish times" FAULT=3
check fault_hold     "$finish" "choice between close_request and the landing" FAULT=4
check fault_snapshot "$finish" "the cost-weighted outstanding bytes|choice among finish times" FAULT=5
check fault_stuck    "$finish" "deadlock" FAULT=6

if [ "$ran" -eq 0 ]; then
  echo "model: no check named in MODEL_CHECKS=$only"
  exit 1
fi
echo "model: $ran checks, $failed failed (summary in $summary)"
[ "$failed" -eq 0 ]
