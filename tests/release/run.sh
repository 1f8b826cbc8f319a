#!/usr/bin/env bash
# usage: tests/release/run.sh
# RELEASE_STEPS names the steps to run (default: all), the others are reported
# not run; RELEASE_SEEDS=reuse reads the reports of an earlier make seeds;
# RELEASE_FULLRATE_JOBS sets the rate runs side by side (6)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/release
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.exit "$out/summary.md"
export TMPDIR=/tmp

steps=${RELEASE_STEPS:-test synth seeds fullrate gate fourstate coverage model ooc}
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changed=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
started_all=$(date +%s)

rows=()
failures=0

# item, verdict (met or not met), figures, seconds
row() {
  rows+=("| $1 | $2 | $3 | $4 |")
  [ "$2" = met ] || failures=$((failures + 1))
}

# runs a command into its log and keeps its exit status and seconds, so that
# a step run in the background is reported like the others
run() {
  local name=$1
  shift
  echo "release: $name: $*"
  local started
  started=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  echo "$code $(( $(date +%s) - started ))" > "$out/$name.exit"
  echo "release: $name: exit $code after $(( $(date +%s) - started )) s, log $out/$name.log"
}

# sets status and seconds of a finished step
finished() {
  status=missing
  seconds=-
  [ -s "$out/$1.exit" ] && read -r status seconds < "$out/$1.exit"
}

wanted() {
  case " $steps " in *" $1 "*) return 0 ;; esac
  return 1
}

verdict() { [ "$1" = 0 ] && echo met || echo "not met"; }

declare -A labels=(
  [test]="make test (lint, model tests, pins, unit and top-level benches, synthesis, edge clocks, pack, planted bugs)"
  [synth]="whole-design synthesis"
  [seeds]="place and route on four seeds"
  [fullrate]="full-length rate runs (1.0 GB/s)"
  [gate]="gate-level smoke test on the synthesized netlist"
  [fourstate]="four-state run (Icarus), no x on a control output after reset"
  [coverage]="testbench line coverage of the RTL, at least 90%"
  [model]="Murphi models"
  [ooc]="out-of-context runs"
)

skipped() { row "${labels[$1]}" "not met" "not run (RELEASE_STEPS)" "-"; }

# lines of a log joined for a table cell
cell() { grep -E "$1" "$2" 2>/dev/null | sed "s|$root/||g; s/|/\//g; s/^ *//" | tr -s ' ' | head -"${3:-6}" | paste -sd ';' | sed 's/;/; /g'; }

# CI checks, every part run even after a failure
# JOBS=4 holds the top-level cases to four at a time, where CI runs up to 12.
if wanted test; then
  run test env JOBS=4 make -k -j4 test
fi

if wanted synth; then
  run synth make synth
fi

# the steps that read the netlist are not started after a failed synthesis,
# because their make targets would each rerun it into the same folder
netlist=yes
finished synth
if wanted synth && [ "$status" != 0 ]; then
  netlist=no
fi
if [ "$netlist" = yes ] && ! wanted synth; then
  echo "release: synthesis not run, the steps read build/synth as it is"
fi

mapfile -t commands < <(make -n ooc 2>/dev/null | grep -v '^make')

# seeds, then the out-of-context runs
# Both are one nextpnr per core and run after each other in the background, so
# that at most four nextpnr of this run are placing at any time.
(
  if wanted seeds && [ "${RELEASE_SEEDS:-run}" != reuse ] && [ "$netlist" = yes ]; then
    rm -rf build/pnr/seed[1-4] build/pnr/seed[1-4].status
    run seeds make -o synth seeds
  fi

  if wanted ooc; then
    running=0
    for command in "${commands[@]}"; do
      if [ "$running" -ge 4 ]; then
        wait -n
        running=$((running - 1))
      fi
      run "ooc-$(basename "${command%% *}" .sh)" bash -c "$command" &
      running=$((running + 1))
    done
    wait
  fi
) &

if wanted fourstate && [ "$netlist" = yes ]; then
  run fourstate make -o synth fourstate &
fi

# 15 cores less four seeds and the four-state run leave ten. The rate runs take
# six, so that the four out-of-context runs after the seeds still fit.
if wanted fullrate; then
  run fullrate env JOBS="${RELEASE_FULLRATE_JOBS:-6}" make fullrate
fi

if wanted gate && [ "$netlist" = yes ]; then
  run gate make -o synth gate
fi

if wanted coverage; then
  run coverage make coverage
fi

if wanted model; then
  run model make model
fi

wait
echo "release: every step ended after $(( $(date +%s) - started_all )) s"

# results in the order of the steps
no_netlist="not run, whole-design synthesis failed"

if wanted test; then
  finished test
  figures=$(awk '/^[0-9]+ passed in / { print "model tests " $1 " passed" }
                 /^[0-9]+ benches, / { print "unit " $0 }
                 top { print "top-level runs " $0; top = 0 }
                 /listed misses, each with its reason in tests\/top/ { print "top-level " $1 " listed misses"; top = 1 }
                 /^mutants: [0-9]+ caught/ || /^FAIL/ || /^make: \*\*\*/' "$out/test.log" \
            | head -10 | paste -sd ';' | sed 's/;/; /g')
  row "${labels[test]}" \
    "$(verdict "$status")" "${figures:-no summary line}" "$seconds"
  edges=$(grep -m1 -E '^edge clocks:' "$out/test.log" | sed 's/^edge clocks: //')
  row "300 MHz edge clocks reach only IOLOGIC and edge clock cells (in place of their timing)" \
    "$( [ -n "$edges" ] && ! grep -q '^FAIL: edge clock' "$out/test.log" && echo met || echo 'not met')" "${edges:-no result line}" "-"
else
  skipped test
fi

if wanted synth; then
  finished synth
  figures="$(cell ' (LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$' build/synth/utilization.txt 4)"
  grep -q '^cached: .* is up to date' "$out/synth.log" && figures="netlist of make test, $figures"
  figures="$figures; $(awk '$1 == "total" { print "LUT4 by unit (a CCU2C as two, a DPR16X4 as four) " $2 " against " $3 " estimated, EBR " $4 " against " $5 }' build/synth/units.txt 2>/dev/null)"
  row "${labels[synth]}" "$(verdict "$status")" "$figures" "$seconds"
else
  skipped synth
fi

# four seeds, each judged by flow/check_timing.py, with a bitstream each
committed=$(sed -n 's/^committed=//p' flow/seeds.sh)
if ! wanted seeds; then
  skipped seeds
elif [ "${RELEASE_SEEDS:-run}" != reuse ] && [ "$netlist" = no ]; then
  row "make seeds: the committed seed and one other meet every clock" "not met" "$no_netlist" "-"
  row "bitstreams pack" "not met" "$no_netlist" "-"
else
  if [ "${RELEASE_SEEDS:-run}" = reuse ]; then
    echo "release: make seeds not run, reports of an earlier run read from build/pnr"
    seconds="(earlier run)"
  else
    finished seeds
  fi
  packed=0
  met=""
  for seed in 1 2 3 4; do
    timing=build/pnr/seed$seed/timing.txt
    bitstream=build/pnr/seed$seed/c2r_top.bit
    if [ ! -s "$timing" ]; then
      row "place and route, seed $seed" "not met" "no timing report" "-"
      continue
    fi
    clocks=$(awk '$1 ~ /^(core_clk|rx_sclk|tx_sclk|reg_clk|rx_eclk|tx_eclk)$/ && $2 != "->" {
                    achieved = $(NF - 1)
                    printf "%s%s %s %s", sep, $1, ($2 == "(missing)" ? "untimed" : achieved == "-" ? "netlist check" : achieved " MHz"), $NF
                    sep = ", " }' "$timing")
    listed=$(awk '$1 ~ /^(core_clk|rx_sclk|tx_sclk|reg_clk|rx_eclk|tx_eclk)$/ && $2 != "->"' "$timing" | wc -l)
    crossings=$(awk '$2 == "->" && NF == 6 { count++; if ($6 == "PASS") met++; else late = late ", " $1 " to " $3 " " $5 " ns against " $4 }
                     END { if (count) printf "%d of %d crossings within their bound%s", met, count, late }' "$timing")
    hold=$(grep -m1 -E '^hold: ' "$timing" | sed 's/ after routing//')
    seed_status=$(cat "build/pnr/seed$seed.status" 2>/dev/null || echo missing)
    if [ "$listed" -ne 6 ] || [ -z "$crossings" ]; then
      clocks="${clocks:+$clocks, }$listed of 6 clock lines"
      seed_status=unparsed
    fi
    if [ "$seed_status" = 0 ] && { grep -q FAIL "$timing" || ! grep -q '^timing: every clock and crossing met' "$timing"; }; then
      seed_status=disagrees
      hold="${hold:-no hold line}; status 0 against a report that is not met"
    fi
    [ "$seed_status" = 0 ] && met="$met $seed"
    size="no bitstream"
    if [ -s "$bitstream" ]; then
      size="bitstream $(stat -c %s "$bitstream") B"
      packed=$((packed + 1))
    fi
    row "place and route, seed $seed$([ "$seed" = "$committed" ] && echo ' (committed)')" "$( [ "$seed_status" = 0 ] && echo met || echo 'not met')" \
      "${clocks:-no clock lines}; ${crossings:-no crossing lines}; ${hold:-no hold line}; $size" "-"
  done

  # the rule of flow/seeds.sh on the rows above, for reused reports in place of its exit status
  rule=1
  case " $met " in *" $committed "*) [ "$(echo $met | wc -w)" -ge 2 ] && rule=0 ;; esac
  if [ "${RELEASE_SEEDS:-run}" = reuse ] || [ "$status" = 0 ]; then
    status=$rule
  fi
  row "make seeds: seed $committed and one other meet every clock" "$(verdict "$status")" \
    "core_clk target 93.75 MHz, rx_sclk and tx_sclk 150 MHz; the 300 MHz edge clocks are untimed by nextpnr and stand on the edge clock netlist check" "$seconds"
  row "bitstreams pack" "$( [ "$packed" -eq 4 ] && echo met || echo 'not met')" "$packed of 4 seeds packed by ecppack" "-"
fi

# full-length rate runs in Verilator
if wanted fullrate; then
  finished fullrate
  figures="$(cell '^[0-9]+ passed, [0-9]+ failed|^[0-9]+ listed misses|^build failed|failed$' "$out/fullrate.log" 4)"
  rates=$(awk -F'|' 'NF == 14 && $8 ~ /^ *[0-9.]+ *$/ { count++; if ($8 + 0 >= 1.0) fast++; if ($9 + 0 <= 2000) early++ }
                     END { if (count) printf "%d of %d workloads at or above 1.0 GB/s, %d with the first block within 2000 ns", fast, count, early }' \
            build/fullrate/summary.md 2>/dev/null)
  misses=$(sed -n 's/^\([0-9]*\) listed misses, each with its cause .*/\1/p' "$out/fullrate.log" | tail -1)

  # a listed miss passes make fullrate but leaves the rate target unmet
  [ "$status" = 0 ] && [ "${misses:-missing}" != 0 ] && status=listed
  row "${labels[fullrate]}" "$(verdict "$status")" "${figures:-no summary line}${rates:+; $rates}" "$seconds"
else
  skipped fullrate
fi

if ! wanted gate; then
  skipped gate
elif [ "$netlist" = no ]; then
  row "${labels[gate]}" "not met" "$no_netlist" "-"
else
  finished gate
  figures="$(cell '^build |^FAIL|^wall time|passed, [0-9]+ failed' "$out/gate.log" 6)"
  error="$(cell '^%Error' "$out/gate.log" 1)"
  row "${labels[gate]}" "$(verdict "$status")" "${figures:-no summary line}${error:+; first error $error}" "$seconds"
fi

if ! wanted fourstate; then
  skipped fourstate
elif [ "$netlist" = no ]; then
  row "${labels[fourstate]}" "not met" "$no_netlist" "-"
else
  finished fourstate
  row "${labels[fourstate]}" "$(verdict "$status")" \
    "$(cell '^build |^pass:|^FAIL|^receiver ' "$out/fourstate.log" 4)" "$seconds"
fi

if wanted coverage; then
  finished coverage
  row "${labels[coverage]}" "$(verdict "$status")" \
    "$(cell '^RTL total|^coverage:|^FAIL|^no coverage data' "$out/coverage.log" 4)" "$seconds"
else
  skipped coverage
fi

if wanted model; then
  finished model
  row "${labels[model]}" "$(verdict "$status")" "$(cell '^PASS:|^FAIL' "$out/model.log" 4)" "$seconds"
else
  skipped model
fi

# each out-of-context run on its own, so that one miss hides none of the others
if ! wanted ooc; then
  skipped ooc
elif [ ${#commands[@]} -eq 0 ]; then
  row "out-of-context runs" "not met" "make -n ooc lists no command" "-"
else
  for command in "${commands[@]}"; do
    name=$(basename "${command%% *}" .sh)
    finished "ooc-$name"
    row "out-of-context: $name" "$(verdict "$status")" \
      "$(cell '(^|: )(PASS|FAIL)|^ERROR: | MHz against |^[0-9]+ passed, [0-9]+ failed' "$out/ooc-$name.log" 6)" "$seconds"
  done
fi

# the flash image needs both images
row "flash image with the golden fallback" "not met" \
  "not built: the key-hash upgrade image does not exist yet, and the flash image packs it with the shipping image" "-"

# summary
{
  echo "# Release checks"
  echo
  echo "Commit \`$commit\`$([ "$changed" -gt 0 ] && echo ", with changes to $changed tracked files") , run by \`tests/release/run.sh\`" \
    "in $(( $(date +%s) - started_all )) s. Logs are in \`build/release/\`."
  echo
  echo "| Check | Result | Figures | Time (s) |"
  echo "|---|---|---|---|"
  printf '%s\n' "${rows[@]}"
  echo
  echo "$failures of ${#rows[@]} checks not met."
} > "$out/summary.md"
sed -i 's/ , run by/, run by/' "$out/summary.md"

cat "$out/summary.md"
[ "$failures" -eq 0 ]
