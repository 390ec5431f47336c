#!/bin/bash
# make signoff's schedule: the sign-off runs of the four layouts and the own checks of each, in one or two lanes.
#
# usage: signoff_all.sh TOP LOG_FOLDER
#   SIGNOFF_SLOTS  lanes side by side (1 or 2); when empty, one lane for every SIGNOFF_SLOT_GB of memory available
#                  now (MemAvailable), at least one and at most two
#   SIGNOFF_SLOT_GB  memory of one lane in GB (default 21)
#   SIGNOFF_JOBS   jobs of one sign-off run (default 6)
#   SIGNOFF_ARGS   further words of every sign-off run (for example --record)
#   MAKE           the make that runs the own checks
#
# A lane runs one thing at a time: a sign-off run, or the own checks of one layout. The own checks of every layout
# hold one lock, so that only one group of them runs at a time (the base's and the ECO's share the base layout's
# stamp files, and own checks beside two sign-off runs ran out of memory). With one lane, everything runs one after
# the other: base, grade, ECO, derivative, each followed by its own checks. With two, one lane runs the base and then
# the grade, the other the ECO and then the derivative. Each log is in LOG_FOLDER and is printed at the end, with one
# line of the eight exit codes; the script exits 0 only when all eight are 0.
set -u
top=$1
logs=$2
slot_gb=${SIGNOFF_SLOT_GB:-21}
jobs=${SIGNOFF_JOBS:-6}
make=${MAKE:-make}
slots=${SIGNOFF_SLOTS:-}
if [ -z "$slots" ]; then
  available_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
  [ -n "$available_kb" ] || { echo "signoff: no MemAvailable line in /proc/meminfo; set SIGNOFF_SLOTS"; exit 2; }
  slots=$(( available_kb / (slot_gb * 1048576) ))
  [ "$slots" -ge 1 ] || slots=1
  [ "$slots" -le 2 ] || slots=2
  echo "signoff: $(( available_kb / 1048576 )) GB available, $slot_gb GB a lane: $slots lane(s), $jobs jobs a sign-off run"
else
  case $slots in 1|2) ;; *) echo "signoff: SIGNOFF_SLOTS must be 1 or 2, not '$slots'"; exit 2 ;; esac
  echo "signoff: SIGNOFF_SLOTS=$slots lane(s), $jobs jobs a sign-off run"
fi
mkdir -p "$logs"
rm -f "$logs"/*.status

# step NAME CONFIGURATION VARIANT CHECKS_LOG: the sign-off run, then the own checks under the lock
step() {
  echo "signoff: $1 starts at $(date -u +%H:%M:%S)"
  # shellcheck disable=SC2086  # SIGNOFF_ARGS is a list of words
  signoff run "signoff/$2.toml" -j "$jobs" ${SIGNOFF_ARGS:-} > "$logs/$1.log" 2>&1
  echo $? > "$logs/$1.status"
  echo "signoff: $1 sign-off ended at $(date -u +%H:%M:%S), own checks wait for the lock"
  flock "$logs/own_checks.lock" $make -k VARIANT="$3" own-checks > "$logs/$4" 2>&1
  echo $? > "$logs/$1.checks.status"
  echo "signoff: $1 own checks ended at $(date -u +%H:%M:%S)"
}
lane_one() { step base "$top" base own_checks.log; step grade "${top}_1100" g1100 own_checks_grade.log; }
lane_two() { step eco "${top}_eco" eco own_checks_eco.log; step 3lane "${top}_3lane" 3lane own_checks_3lane.log; }

if [ "$slots" = 1 ]; then
  lane_one
  lane_two
else
  lane_one & first=$!
  lane_two & second=$!
  wait $first
  wait $second
fi

code() { cat "$logs/$1" 2>/dev/null || echo lost; }
for name in base eco grade 3lane; do cat "$logs/$name.log"; done
for log in own_checks own_checks_eco own_checks_grade own_checks_3lane; do cat "$logs/$log.log"; done
codes="$(code base.status) $(code base.checks.status) $(code eco.status) $(code eco.checks.status)"
codes="$codes $(code grade.status) $(code grade.checks.status) $(code 3lane.status) $(code 3lane.checks.status)"
set -- $codes
echo "signoff: base $1, base own checks $2, ECO $3, ECO own checks $4, 1.1 GHz grade $5, grade own checks $6," \
  "three-lane derivative $7, derivative own checks $8 (0 is a pass)"
test "$codes" = "0 0 0 0 0 0 0 0"
