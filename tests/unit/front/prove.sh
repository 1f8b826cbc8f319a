#!/usr/bin/env bash
# SAT proofs that the offset length check of front_pkg and the parser's width
# code and one-word test equal the expressions they replaced
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_OUT:-$root/build/unit}/front
mkdir -p "$out"

yosys -q -l "$out/prove.log" -p "read_slang $rtl/core/front_pkg.sv $root/tests/unit/front/length_check.sv --top length_check; \
  prep -top length_check; flatten; \
  sat -verify -prove in_word_equal 1 -prove across_words_equal 1" > /dev/null 2>&1 \
  || { grep -E "ERROR|failed|FAIL" "$out/prove.log" || tail -20 "$out/prove.log"; echo "length check proof failed"; exit 1; }
grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log" || { echo "length check proof: no result"; exit 1; }
echo "length check proof: equal to the borrow test and to the limit compares"

yosys -q -l "$out/prove_width.log" -p "read_slang $root/tests/unit/front/width_check.sv --top width_check; \
  prep -top width_check; flatten; \
  sat -verify -prove width_equal 1 -prove single_equal 1" > /dev/null 2>&1 \
  || { grep -E "ERROR|failed|FAIL" "$out/prove_width.log" || tail -20 "$out/prove_width.log"; echo "width code proof failed"; exit 1; }
grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove_width.log" || { echo "width code proof: no result"; exit 1; }
echo "width code proof: equal to the decremented code and to the rounded word count"
