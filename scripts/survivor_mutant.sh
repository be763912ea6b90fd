#!/usr/bin/env bash
# ============================================================================
# survivor_mutant.sh
# Mutated RTL copy of one row of verif/survivors.txt
# ============================================================================

set -uo pipefail

name=${1:?usage: scripts/survivor_mutant.sh NAME DIR}
dir=${2:?usage: scripts/survivor_mutant.sh NAME DIR}
list=verif/survivors.txt

fail() {
  echo "$1" > "$dir/failed"
  echo "$1" >&2
  exit 1
}

rm -rf "$dir" && mkdir -p "$dir/src"

# ----------------------------------------------------------------------------
# Rows of the mutant
# ----------------------------------------------------------------------------

rows=$(grep -v '^\s*#' "$list" | awk -F'|' -v n="$name" '{key = $1; gsub(/^ +| +$/, "", key)} key == n')
[ -n "$rows" ] || fail "no row named $name in $list"
echo "$rows" | awk -F'|' 'NF != 7 {exit 1}' || fail "a row of $name lacks seven fields"

field() {
  echo "$1" | awk -F'|' -v i="$2" '{gsub(/^ +| +$/, "", $i); print $i}'
}

first=$(echo "$rows" | head -1)
level=$(field "$first" 2)
file=$(field "$first" 3)
instance=$(field "$first" 5)
echo "$level" > "$dir/level"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
printf '%s\n' "${files[@]}" > "$dir/golden.f"
printf -- '--top %s\n' "$level" > "$dir/tops"
: > "$dir/placement.ys"

if [ "$file" = "-" ]; then
  cp "$dir/golden.f" "$dir/candidate.f"
  : > "$dir/mutant.diff"
  exit 0
fi

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each edit must find its text on its line, so that a moved line stops the
# run instead of proving an unchanged copy
copy="$dir/src/$(basename "$file")"
cp "$file" "$copy"
while IFS= read -r row; do
  line=$(field "$row" 4)
  original=$(field "$row" 6)
  mutated=$(field "$row" 7)
  ORIGINAL="$original" MUTATED="$mutated" LINE="$line" perl -i -pe '
    if ($. == $ENV{LINE}) {
      my $at = index($_, $ENV{ORIGINAL});
      die "line $ENV{LINE} lacks the original text\n" if $at < 0;
      substr($_, $at, length($ENV{ORIGINAL})) = $ENV{MUTATED};
    }' "$copy" || fail "edit of $file:$line failed"
done <<< "$rows"
diff -u "$file" "$copy" > "$dir/mutant.diff"
[ -s "$dir/mutant.diff" ] || fail "the edit changed nothing"

if [ "$instance" = "-" ]; then
  printf '%s\n' "${files[@]/#$file/$copy}" > "$dir/candidate.f"
  exit 0
fi

# ----------------------------------------------------------------------------
# Placement in one instance
# ----------------------------------------------------------------------------

# A mutant of one instance is its module under another name, placed there
# alone by Yosys; every other instance keeps the original module. With the
# hierarchy kept, each instance has a module of its own, named by its path.
module=$(basename "$file" .sv)
mutant_module=${module}_mutant
sed -i "s/^module $module\b/module $mutant_module/" "$copy"
{ printf '%s\n' "${files[@]}"; echo "$copy"; } > "$dir/candidate.f"
printf -- '--keep-hierarchy\n--top %s\n' "$mutant_module" >> "$dir/tops"

IFS=. read -ra path <<< "$instance"
parent=$level
type=$level
for ((i = 0; i < ${#path[@]} - 1; i++)); do
  type=$(grep -hoP "^\s*\K\w+(?=\s+(#\(.*\)\s*)?${path[$i]}\s*\()" "rtl/$type.sv" | head -1)
  [ -n "$type" ] || fail "no instance ${path[$i]} in the RTL"
  parent="$type\$$level.$(IFS=.; echo "${path[*]:0:$((i + 1))}")"
done
echo "chtype -set $mutant_module $parent/${path[-1]}" > "$dir/placement.ys"
