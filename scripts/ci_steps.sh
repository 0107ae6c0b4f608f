#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : CI steps in parallel, reported in order
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -eq 0 ] || [ -z "${CI_STEPS:-}" ]; then
  echo "usage: CI_STEPS='STEP...' $0 COMMAND..." >&2
  exit 2
fi
command=("$@")
jobs=${CI_JOBS:-2}
logs=${CI_LOGS:-build/ci}
if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
  echo "ci_steps: CI_JOBS must be a positive count, not '$jobs'" >&2
  exit 2
fi

rm -rf "$logs"
mkdir -p "$logs" || exit 2
SECONDS=0

# ============================================================================
# Steps
# ============================================================================
# A flow step runs alone in its own lane, since the flow's steps share its
# stamps. The first flow step places the design, and every step that is not
# in CI_SOURCE waits for it to end. Steps of one CI_SHARED group (names
# joined by commas) write a common folder and never overlap.
read -r -a steps <<< "$CI_STEPS"
declare -A kind state pid groups busy status started seconds
for step in ${CI_FLOW:-}; do kind[$step]=flow; done
for step in ${CI_SOURCE:-}; do : "${kind[$step]:=source}"; done

placement=""
for step in "${steps[@]}"; do
  if [ -n "${state[$step]:-}" ]; then
    echo "ci_steps: $step is named twice in CI_STEPS" >&2
    exit 2
  fi
  state[$step]=waiting
  : "${kind[$step]:=placed}"
  if [ -z "$placement" ] && [ "${kind[$step]}" = flow ]; then
    placement=$step
  fi
done

number=0
for group in ${CI_SHARED:-}; do
  number=$((number + 1))
  for step in ${group//,/ }; do groups[$step]+=" $number"; done
done

# Long steps start first, the rest in CI order
order=()
for step in ${CI_FIRST:-}; do
  [ -n "${state[$step]:-}" ] && order+=("$step")
done
for step in "${steps[@]}"; do
  [[ " ${CI_FIRST:-} " == *" $step "* ]] || order+=("$step")
done

# ============================================================================
# Run
# ============================================================================
# Each step has a process group of its own, so that an interrupted CI run
# takes down the tools below the running steps as well. KLayout ignores
# SIGTERM, so what is left after two seconds is killed.
set -m
stop() {
  for signal in TERM KILL; do
    for step in "${steps[@]}"; do
      [ "${state[$step]}" = running ] && kill -"$signal" -- "-${pid[$step]}" 2> /dev/null
    done
    [ "$signal" = KILL ] || sleep 2
  done
  exit 130
}
trap stop INT TERM

ready() {
  local step=$1 group
  case ${kind[$step]} in
    flow)   [ "$flow_running" -eq 0 ] || return 1 ;;
    source) [ "$running" -lt "$jobs" ] || return 1 ;;
    placed) [ -z "$placement" ] || [ "${state[$placement]}" = done ] || return 1
            [ "$running" -lt "$jobs" ] || return 1 ;;
  esac
  for group in ${groups[$step]:-}; do
    [ -z "${busy[$group]:-}" ] || return 1
  done
}

running=0
flow_running=0
left=${#steps[@]}
while [ "$left" -gt 0 ]; do
  for step in "${order[@]}"; do
    [ "${state[$step]}" = waiting ] && ready "$step" || continue
    "${command[@]}" "$step" < /dev/null > "$logs/$step.log" 2>&1 &
    pid[$step]=$!
    started[$step]=$SECONDS
    state[$step]=running
    for group in ${groups[$step]:-}; do busy[$group]=1; done
    if [ "${kind[$step]}" = flow ]; then flow_running=1; else running=$((running + 1)); fi
  done

  active=()
  for step in "${steps[@]}"; do
    [ "${state[$step]}" = running ] && active+=("${pid[$step]}")
  done
  ended=""
  code=0
  if [ "${#active[@]}" -gt 0 ]; then
    wait -n -p ended "${active[@]}"
    code=$?
  fi

  # A signal may cut a wait short. A step that cannot start, or whose end the
  # shell cannot see, fails.
  if [ -z "$ended" ] && [ "${#active[@]}" -gt 0 ] && [ "$code" -gt 128 ]; then
    continue
  fi
  if [ -z "$ended" ]; then
    for step in "${steps[@]}"; do
      case ${state[$step]} in
        waiting) echo "ci_steps: $step could not start" >> "$logs/$step.log" ;;
        running) kill -KILL -- "-${pid[$step]}" 2> /dev/null
                 echo "ci_steps: $step ended unseen" >> "$logs/$step.log" ;;
        *)       continue ;;
      esac
      state[$step]=done
      status[$step]=1
    done
    break
  fi

  # Tools that outlive a crashed step are killed before the next step of its
  # group starts
  for step in "${steps[@]}"; do
    [ "${state[$step]}" = running ] && [ "${pid[$step]}" = "$ended" ] || continue
    kill -KILL -- "-$ended" 2> /dev/null
    state[$step]=done
    status[$step]=$code
    seconds[$step]=$((SECONDS - ${started[$step]}))
    for group in ${groups[$step]:-}; do unset "busy[$group]"; done
    if [ "${kind[$step]}" = flow ]; then flow_running=0; else running=$((running - 1)); fi
    left=$((left - 1))
  done
done
trap - INT TERM

# ============================================================================
# Report
# ============================================================================
passed=0
failed=0
failures=""
printf '%-28s %4s %6s %6s\n' step exit start_s time_s > "$logs/steps.txt"
for step in "${steps[@]}"; do
  echo "=== $step"
  cat "$logs/$step.log" 2> /dev/null || echo "ci_steps: no log of $step"
  if [ "${status[$step]}" -gt 128 ]; then
    echo "ci_steps: $step ended on signal $((${status[$step]} - 128))"
  fi
  printf '%-28s %4s %6s %6s\n' "$step" "${status[$step]}" "${started[$step]:--}" "${seconds[$step]:--}" \
    >> "$logs/steps.txt"
  if [ "${status[$step]}" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $step"
  fi
done
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
