# sourced by run_all.sh and plant.sh

misses_file=$(dirname "${BASH_SOURCE[0]}")/known_misses.txt

# cases of a bench listed in known_misses.txt, sorted
listed_cases() {
  [ -f "$misses_file" ] || return 0
  grep -v '^\s*#' "$misses_file" | awk -F' [|] ' -v bench="$1" '$1 == bench { print $2 }' | sort
}

# a field of a listed case's row: 3 the figure, 4 its ceiling
listed_field() {
  grep -v '^\s*#' "$misses_file" | awk -F' [|] ' -v bench="$1" -v name="$2" -v field="$3" '$1 == bench && $2 == name { print $field }' | head -1
}

# true when every miss of a listed case is shown and is of its figure, with a
# value no worse than the ceiling ("-" where the figure has no value)
misses_match_figure() {
  local name=$2 output=$3 figure ceiling missed shown line message value
  figure=$(listed_field "$1" "$name" 3)
  ceiling=$(listed_field "$1" "$name" 4)
  [ -n "$figure" ] && [ -n "$(listed_field "$1" "$name" 5)" ] || return 1
  missed=$(sed -n "s/^FAIL $name (\([0-9]*\) of [0-9]* checks missed)\$/\1/p" <<< "$output" | tail -1)
  shown=$(grep -c "^MISS $name: " <<< "$output")
  [ -n "$missed" ] && [ "$shown" -eq "$missed" ] || return 1
  while IFS= read -r line; do
    message=${line#MISS $name: }
    grep -Eq -- "$figure" <<< "$message" || return 1
    [ "$ceiling" = "-" ] && continue
    value=$(sed -E "s/$figure/\1/" <<< "$message")
    [[ "$value" =~ ^[0-9]+$ ]] && [ "$value" -le "$ceiling" ] || return 1
  done < <(grep "^MISS $name: " <<< "$output")
}

# true when a bench's output fails exactly its listed cases, each only by its
# listed figure, and at least one is listed
fails_only_listed() {
  local expected failing name
  expected=$(listed_cases "$1")
  [ -n "$expected" ] || return 1
  failing=$(sed -n 's/^FAIL \(.*\) ([0-9]* of [0-9]* checks missed)$/\1/p' <<< "$2" | sort)
  [ "$failing" = "$expected" ] || return 1
  grep -Eq "^[1-9][0-9]* passed, $(grep -c . <<< "$expected") failed$" <<< "$2" || return 1
  while IFS= read -r name; do
    misses_match_figure "$1" "$name" "$2" || return 1
  done <<< "$expected"
}
