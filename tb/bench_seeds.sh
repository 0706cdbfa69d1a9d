#!/bin/bash
# usage: tb/bench_seeds.sh BENCH LOG_DIR PERIOD_NS "RUNS" "SEEDS"
set -u
bench=$1
log_dir=$2
period=$3
runs=$4
seeds=$5

mkdir -p "$log_dir"
failed=0
declare -A passes

for seed in $seeds; do
	for run in $runs; do
		log=$log_dir/$run.seed$seed.log
		"$bench" +verilator+seed+1 +test=$run +seed=$seed +period_ns=$period > "$log" 2>&1
		if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
			passes[$run]=$(( ${passes[$run]:-0} + 1 ))
			printf "pass %-16s seed %s\n" "$run" "$seed"
		else
			failed=$((failed + 1))
			printf "FAIL %-16s seed %s  %s\n" "$run" "$seed" "$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log")"
		fi
	done
done

# pass count of each run over the seeds
count=$(echo $seeds | wc -w)
echo
echo "seeds: $seeds"
for run in $runs; do
	printf "%-16s %2d of %d\n" "$run" "${passes[$run]:-0}" "$count"
done
echo "$failed failed"
[ $failed -eq 0 ]
