# sourced by run_all.sh and plant.sh

# cases of a bench listed in known_misses.txt, sorted
listed_cases() {
  local misses
  misses=$(dirname "${BASH_SOURCE[0]}")/known_misses.txt
  [ -f "$misses" ] || return 0
  grep -v '^\s*#' "$misses" | awk -F' [|] ' -v bench="$1" '$1 == bench { print $2 }' | sort
}

# true when a bench's output fails exactly its listed cases, and at least one is listed
fails_only_listed() {
  local expected failing
  expected=$(listed_cases "$1")
  [ -n "$expected" ] || return 1
  failing=$(sed -n 's/^FAIL \(.*\) ([0-9]* of [0-9]* checks missed)$/\1/p' <<< "$2" | sort)
  [ "$failing" = "$expected" ] &&
    grep -Eq "^[1-9][0-9]* passed, $(grep -c . <<< "$expected") failed$" <<< "$2"
}
