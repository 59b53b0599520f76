#!/bin/bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 DEF SCRATCH_DIR LEF [LEF ...]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
clean_def=$(realpath "$1")
scratch=$2
shift 2
lef_args=()
for lef in "$@"; do
  lef_args+=(--lef "$(realpath "$lef")")
done
mkdir -p "$scratch"

check() {
  python3 "$root/scripts/check_spares.py" --plan "$root/eco/spares/plan.toml" --def "$1" \
    "${lef_args[@]}" --report "$2" > /dev/null
}

# CLEAN LAYOUT
check "$clean_def" "$scratch/clean.txt"
echo "clean: exit $?, $(tail -n 1 "$scratch/clean.txt")"

# The faults go into the cluster that the clean report finds inside the first
# lane unit, so that removing it also leaves that lane without a flop.
cluster=${SPARE_CLUSTER:-$(grep -o 'lanes\[0\]\.lane_rx c[0-9]*' "$scratch/clean.txt" | sed 's/.* c//')}
if [ -z "$cluster" ]; then
  echo "no cluster found inside lanes[0].lane_rx in the clean report" >&2
  exit 1
fi
spare=spare_c${cluster}
echo "fault cluster: c$cluster"

# BAD COPIES
# Removed components also lower the component count, so the DEF stays readable.
drop_components() {
  local removed
  removed=$(awk -v prefix="$1" '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0}
    inside && $1 == "-" && index($2, prefix) == 1 {count++} END {print count + 0}' "$clean_def")
  awk -v prefix="$1" -v removed="$removed" '
    /^COMPONENTS / {inside=1; print "COMPONENTS " $2 - removed " ;"; next}
    /^END COMPONENTS/ {inside=0}
    inside && $1 == "-" && index($2, prefix) == 1 {next}
    {print}' "$clean_def" > "$2"
}

# a: every component of the cluster removed
drop_components "${spare}_" "$scratch/no_cluster.def"

# b: the first input of the cluster's XOR2 taken off its tie net
sed "s/ ( ${spare}_xor2x1_0 A )//" "$clean_def" > "$scratch/open_input.def"

# c: the output of that XOR2 added to the first net that is not a spare's
awk -v pin="( ${spare}_xor2x1_0 Y )" '
  /^NETS / {inside=1}
  inside && !done && $1 == "-" && $2 !~ /^spare_/ {sub(/- [^ ]+ /, "&" pin " "); done=1}
  {print}' "$clean_def" > "$scratch/driven_output.def"

# d: an inverter of the cluster moved onto the cluster's flop
flop_place=$(awk -v name="${spare}_sdfhx1_0" '$1 == "-" && $2 == name {sub(/.*PLACED /, ""); sub(/ ;.*/, ""); print; exit}' "$clean_def")
awk -v name="${spare}_invx2_0" -v place="$flop_place" '
  $1 == "-" && $2 == name {sub(/PLACED .*/, "PLACED " place " ;")}
  {print}' "$clean_def" > "$scratch/overlap.def"

# e to h: inputs that the check cannot read
drop_components spare_c "$scratch/no_spares.def"
awk '/^NETS /,/^END NETS/ {next} {print}' "$clean_def" > "$scratch/no_nets.def"
awk '{print} /^COMPONENTS / {print "    placed elsewhere ;"}' "$clean_def" > "$scratch/unparsed.def"
rm -f "$scratch/missing_def.def"

# VERDICTS
# A fault is caught when the run fails and each named check, which passed on
# the clean layout, fails on the bad copy. An input fault must fail as input.
status=0
for fault in "no_cluster count reach" "open_input tie" "driven_output outputs" "overlap placement" \
    "no_spares input" "no_nets input" "unparsed input" "missing_def input"; do
  set -- $fault
  name=$1
  shift
  if [ "$name" = missing_def ]; then
    changed=yes
  else
    changed=$(cmp -s "$clean_def" "$scratch/$name.def" && echo no || echo yes)
  fi
  check "$scratch/$name.def" "$scratch/$name.txt"
  code=$?
  caught=$([ $code -ne 0 ] && [ "$changed" = yes ] && echo yes || echo no)
  for item in "$@"; do
    if [ "$item" != input ]; then
      grep -q "^PASS $item:" "$scratch/clean.txt" || caught=no
    fi
    grep -q "^FAIL $item:" "$scratch/$name.txt" || caught=no
  done
  if [ "$caught" = yes ]; then
    echo "caught $name: exit $code, $(tail -n 1 "$scratch/$name.txt")"
  else
    echo "MISSED $name: exit $code, $(tail -n 1 "$scratch/$name.txt")"
    status=1
  fi
  for item in "$@"; do
    awk -v head="FAIL $item:" 'index($0, head) == 1 {show=1; print "  " $0; next}
      show && /^    / {print "  " $0; next} {show=0}' "$scratch/$name.txt"
  done
done
exit $status
