#!/bin/bash
# tools/equiv/run_jobs.sh EXPECTED_EXIT FOLDER..
expected=$1
shift
status=0

# the checker refuses paths through links, so each job runs in its physical folder
for folder in "$@"; do
  (cd -P "$folder" && ${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1)
  code=$?
  verdict=$(grep -h -m1 'Verdict:' "$folder/run.log" 2>/dev/null | sed 's/^.*Verdict: //')
  echo "$(basename "$folder"): ${verdict:-no verdict, exit $code}"

  # a run that ends before its verdict fails, whatever its exit code
  if [ -z "$verdict" ] || [ "$code" -ne "$expected" ]; then
    status=1
  fi
done

exit $status
