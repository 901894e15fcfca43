#!/bin/bash
# usage: tools/eq_mutant.sh OUT_DIR SED_SCRIPT MUTATED_FILE TOP LANES CLOCKS RESET SOURCES..
# Exit status: that of the proof against the original RTL, else that of the proof against the mutated RTL.
set -u
out_dir=$1
sed_script=$2
mutated_file=$3
top=$4
lanes=$5
clocks=$6
reset=$7
shift 7
sources=("$@")
root=$PWD

# LIBRARIES
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=($(ls $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*))
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# MUTANT
rm -rf "$out_dir"
mkdir -p "$out_dir/in" "$out_dir/mutant"
mutant_sources=()
for source in "${sources[@]}"; do
  if [ "$source" = "$mutated_file" ]; then
    sed -f "$sed_script" "$source" > "$out_dir/mutant/$(basename "$source")"
    mutant_sources+=("$out_dir/mutant/$(basename "$source")")
  else
    mutant_sources+=("$source")
  fi
done
diff "$mutated_file" "$out_dir/mutant/$(basename "$mutated_file")" > "$out_dir/mutation.diff"
if [ $? -ne 1 ]; then
  echo "mutant proof: $sed_script leaves $mutated_file unchanged"
  exit 5
fi

# REFERENCES AND THE MUTANT'S NETLIST
gatesyn ref --top "$top" -G LANES=$lanes "${lib_args[@]}" -o "$out_dir/in/original.v" \
  --findings "$out_dir/in/original.findings" "${sources[@]}" > "$out_dir/ref_original.log" 2>&1 || exit 5
gatesyn ref --top "$top" -G LANES=$lanes "${lib_args[@]}" -o "$out_dir/in/mutant.v" \
  --findings "$out_dir/in/mutant.findings" "${mutant_sources[@]}" > "$out_dir/ref_mutant.log" 2>&1 || exit 5
gatesyn --top "$top" -G LANES=$lanes "${lib_args[@]}" --threads 4 --same-polarity --period 667 \
  --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' --dont-use 'DFFLQN*' --dont-use 'DHL*' --dont-use 'DLL*' \
  --dont-use 'SDF*' --dont-use '*xp*_ASAP7*' --dont-use '*x1p*_ASAP7*' \
  --stages "$out_dir/in/stages" -o "$out_dir/in/net.v" "${mutant_sources[@]}" > "$out_dir/synth.log" 2>&1 || exit 5

# PROOFS
# The mutant's netlist against the original RTL, then against the mutated RTL, so that the first proof
# speaks for the mutated RTL and not only for what synthesis made of it.
lib_list=$(printf '%s, ' "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
status=()
for golden in original mutant; do
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    "$root/tools/eqcheck_mutant.job" > "$out_dir/$golden.yaml"
  # the unit's reset, held for two ticks
  if [ "$reset" != none ]; then
    printf 'reset: {%s: 0}\nreset_cycles: 2\n' "$reset" >> "$out_dir/$golden.yaml"
  fi
  (cd "$(realpath "$out_dir")" && eqcheck --config $golden.yaml > $golden.out 2>&1)
  status+=($?)
  echo "mutant proof: $(basename "$sed_script" .sed) against the $golden RTL of $top, exit ${status[-1]}"
  grep -h 'Verdict' "$out_dir/$golden.out" | tail -1 | sed 's/^.*\] //'
done
[ "${status[0]}" -ne 0 ] && exit "${status[0]}"
exit "${status[1]}"
