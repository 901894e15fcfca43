#!/bin/bash
# Usage: run_model.sh OUTPUT_DIR NAME MODEL.m [CONSTANT=VALUE ...]
set -u -o pipefail

output_dir=$1
name=$2
source_model=$3
shift 3

threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}
cflags=${MODEL_CFLAGS:--O2 -mcx16}

mkdir -p "$output_dir"
model="$output_dir/$name.m"
verifier="$output_dir/$name"
log="$output_dir/$name.log"

# CONSTANTS
edits=()
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_model"; then
    echo "$name: no constant $constant in $source_model" >&2
    exit 2
  fi
  edits+=(-e "s/^(  $constant:) *-?[0-9]+;/\\1 $value;/")
done
if [ ${#edits[@]} -gt 0 ]; then
  sed -E "${edits[@]}" "$source_model" > "$model"
else
  cp "$source_model" "$model"
fi

# BUILD
rumur --threads "$threads" --deadlock-detection stuck --output "$verifier.c" "$model" || exit 2
cc $cflags -o "$verifier" "$verifier.c" -lpthread || exit 2

# RUN
start=$(date +%s.%N)
timeout "$time_limit" "$verifier" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)

explored=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -E 's/^\s*([0-9]+) states, ([0-9]+) rules fired.*/\1 states, \2 rules fired/')
[ -n "$explored" ] || explored="unfinished"
if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
  result="no error"
elif [ $status -eq 124 ]; then
  result="time limit of $time_limit s reached"
else
  result=$(grep -m1 -i -E 'assertion failed|invariant .* failed|violated|deadlock' "$log" | sed -E 's/^\s+//; s/[^ ]*\.m:[0-9.-]+: //')
  [ -n "$result" ] || result="verifier exit status $status"
fi
echo "$result" > "$output_dir/$name.result"
printf '%-28s %-42s %7.1f s  %s\n' "$name" "$explored" "$seconds" "$result"
[ "$result" = "no error" ]
