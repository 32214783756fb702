#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh  Kit antenna deck with diodes counted where they protect
# ============================================================================

set -u

usage="usage: antenna_strict.sh GDS TOPCELL OUTDIR THREADS"
[ $# -eq 4 ] || { echo "$usage" >&2; exit 2; }
gds=$1 top=$2 out=$3 threads=$4
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "FAIL  antenna_strict  $*"; echo "CHECK FAIL 1 of 1"; exit 1; }

# Inputs and tools
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "thread count '$threads' is not a positive number"
[ -s "$gds" ] || fail "no layout at $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$kit/antenna.drc" ] || fail "no antenna deck at $kit/antenna.drc"
command -v klayout > /dev/null || fail "klayout is not on the path"
command -v python3 > /dev/null || fail "python3 is not on the path"
mkdir -p "$out" || fail "cannot create $out"

# Strict deck
# The kit's deck takes one diode flag per net as connected up to TopMetal2,
# so a diode reached only through a higher metal clears a gate whose lower
# metals were already charged. Here the flag is dropped and each layer's ratio
# counts only while the net, as connected up to that layer, has no diode.
# Every substitution must change exactly one line, or the kit's deck has moved
# away from this recipe.
deck=$out/antenna_strict.drc
cp "$kit/antenna.drc" "$deck" || fail "cannot copy the kit's deck into $out"
substitute() {
  local expression=$1 expected=$2 changed
  cp "$deck" "$deck.previous"
  sed -i -e "$expression" "$deck" || fail "sed '$expression' did not run"
  changed=$(diff "$deck.previous" "$deck" | grep -c '^>')
  rm -f "$deck.previous"
  [ "$changed" = 1 ] || fail "sed '$expression' changed $changed lines of the kit's deck, not 1"
  grep -qF -- "$expected" "$deck" || fail "sed '$expression' did not give '$expected'"
}
substitute 's/area(d) > 0.16 ? 1 : 0/0/' "put('has_diode', 0)"
substitute 's/{ var =>/{ "d" => diode, var =>/' '{ "d" => diode, var =>'
substitute 's/area(#{var})/area(d) > 0.16 ? 0 : &/' 'area(d) > 0.16 ? 0 : area(#{var}) / area'
substitute "s|^ *script_dir = .*|script_dir = '$kit'|" "script_dir = '$kit'"

# Deck run
# The deck sets its tiling threads from the threads variable and otherwise
# takes every processor.
report=$out/antenna.lyrdb
log=$out/antenna.log
rm -f "$report" "$log"
limit=${ANTENNA_TIMEOUT:-4h}
start=$(date +%s)
timeout "$limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd run_mode=deep > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status = 124 ] && echo "antenna deck timed out after $limit" >> "$log"
echo "antenna deck on $top: $seconds s, $threads threads, exit $status"

# Verdict
python3 "$here/antenna_strict.py" --report "$report" --log "$log" --top "$top" \
  --threads "$threads" --exit-status "$status" --seconds "$seconds"
