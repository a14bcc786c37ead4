#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

wrong=0
if [ "${1:-}" = "--wrong" ]; then
  wrong=1
  shift
fi

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  proofs=(lane_reset regs_clock resolve_clock snap_discard steer_read)
fi

# The lane and register proofs compare the RTL with a mutated copy of one
# file; lane_discard_reset and lane_cal_reset take the lane's reset from the block's reset
# synchroniser, which holds it over at least one edge. The other three prove
# an invariant of the RTL as written, under which the
# mutated term changes no value that is read, and need no copy. The
# report_credit proof, which is not run by default, proves the report store's
# occupancy on the RTL as written.
source_file() {
  case $1 in
    lane_reset | lane_discard_reset | lane_cal_reset) echo rtl/ojai_lane.v ;;
    regs_clock) echo rtl/ojai_regs.v ;;
    report_credit | resolve_clock | snap_discard | steer_read) echo "" ;;
    *) return 1 ;;
  esac
}

task=mutant
[ $wrong -eq 1 ] && task=wrong
build=${BUILD:-build}
failed=0
printf '%-14s %-8s %-8s %s\n' proof task verdict seconds

for proof in "${proofs[@]}"; do
  if ! source=$(source_file "$proof"); then
    echo "unknown proof: $proof"
    failed=$((failed + 1))
    continue
  fi
  folder=$build/formal/$proof
  mkdir -p "$folder"

  # plant the mutant: the renamed module and one changed or deleted line
  if [ -n "$source" ]; then
    script=tests/formal/$proof.sed
    [ $wrong -eq 1 ] && script=tests/formal/${proof}_wrong.sed
    module=$(basename "$source" .v)
    sed -f "$script" "$source" > "$folder/${module}_mutant.v"
    changed=$(diff "$source" "$folder/${module}_mutant.v" | grep -c '^[0-9]')
    if [ "$changed" -ne 2 ]; then
      echo "$proof: $script changed $source in $changed places, not 2"
      failed=$((failed + 1))
      continue
    fi
  fi

  # the job file names its mutant under build/, which moves with the build folder
  arguments=()
  grep -q '^\[tasks\]' "tests/formal/$proof.sby" && arguments=(-T "$task")
  sed "s|^build/formal/|$build/formal/|" "tests/formal/$proof.sby" \
    | sby -f -d "$folder/$task" "${arguments[@]}" > "$folder/$task.log" 2>&1
  status=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/$task/logfile.txt" 2>/dev/null | tail -1)
  seconds=$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$folder/$task/logfile.txt" 2>/dev/null | tail -1)
  printf '%-14s %-8s %-8s %s\n' "$proof" "$task" "${verdict:-none}" "${seconds:-?}"

  # a proof passes with exit 0; a wrong mutant must end with a counterexample
  if [ $wrong -eq 0 ]; then
    [ $status -eq 0 ] && [ "$verdict" = PASS ] || failed=$((failed + 1))
  else
    if [ "$verdict" = FAIL ] && grep -q 'failed assertion' "$folder/$task/logfile.txt"; then
      grep -m1 'failed assertion' "$folder/$task/logfile.txt" | sed 's/.*summary: *//'
    else
      failed=$((failed + 1))
    fi
  fi
done

if [ $wrong -eq 0 ]; then
  if [ $failed -ne 0 ]; then
    echo "mutant proofs: FAIL ($failed of ${#proofs[@]})"
    exit 1
  fi
  echo "mutant proofs: PASS"
else
  if [ $failed -ne 0 ]; then
    echo "mutant proofs passed or did not end on $failed of ${#proofs[@]} wrong mutants"
    exit 1
  fi
  echo "mutant proofs fail on every wrong mutant, as they must"
fi
