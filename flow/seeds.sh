#!/bin/sh
# the committed seed and three others, side by side since nextpnr uses one core
# seed 2 is committed, because seed 1 missed core_clk on the netlist of run 55
committed=2
set -u
cd "$(dirname "$0")/.."
mkdir -p build/pnr

for seed in 1 2 3 4; do
  ( flow/pnr.sh "$seed" > "build/pnr/seed$seed.out" 2>&1; echo $? > "build/pnr/seed$seed.status" ) &
done
wait

met=""
missed=""
for seed in 1 2 3 4; do
  if [ "$(cat "build/pnr/seed$seed.status")" = 0 ]; then
    met="$met $seed"
  else
    missed="$missed $seed"
  fi
  echo "seed $seed:"
  tail -n 20 "build/pnr/seed$seed.out"
done

echo "seeds met:${met:- none}"
echo "seeds missed:${missed:- none}"

# the committed seed and at least one other must meet every clock
case " $met " in *" $committed "*) ;; *) exit 1 ;; esac
[ "$(echo $met | wc -w)" -ge 2 ]
