# LUT and flip-flop reduction in the batch path front end

The whole design does not route at 80% of the LUT cells (`runs/pnr-5.md`,
`runs/pnr-6.md`), and the front path was the largest unit after the crossbar.
The parser, one metadata lane, one scatter lane and the size queues were
synthesized alone to find where their cells go:

    yosys -p "read_slang -D SYNTHESIS flow/primitives.sv rtl/c2r_pkg.sv rtl/lib/secded_pkg.sv \
      rtl/core/front_pkg.sv <files> --top <module>; synth_ecp5 -nowidelut -top <module>; stat"

Each cell was then charged to the net it drives. Every port keeps its width
and its cycles.

## Cause

- Every `front_ram` instance kept read-during-write logic. The RTL reads old
  data on a collision, which the EBR does not give, so Yosys delayed the
  write and added a bypass: 81 flip-flops and 46 LUT4 for each ring store,
  about 600 flip-flops and 300 LUT4 a lane over its eleven stores.
- The null merge held its two 256-bit buffers in flip-flops (512 a lane)
  behind 32 selects of 16 bits.
- The emitter read 32-bit ring words and picked the row's byte with a 4:1
  select of each store output.
- The size queues of `front_groups` were one array of four queues with four
  write ports, which cannot be distributed RAM, so they took 800 flip-flops
  and about 600 LUT4.
- The parser cleared every lane command field that the lane does not read
  for the section, placed 2-byte fields with a select on the word number, and
  selected a 4-bit width code out of 64 for both the narrow and the wide
  column. Its descriptor sums added 7-bit values where 2 and 5 bits carry
  the width, and its offset and partition checks each had a 32-bit compare
  beside the subtract.

## Fix

1. `front_ram` memories carry `no_rw_check`, and `doc/batch_path.rst`
   (Lane storage) lists why no used read meets a write of its word. The one
   case that can occur, the emitter reading the first half of a ring word
   while a 2-byte column writes its second half, makes the emitter wait one
   cycle. `meta_lane` checks every store for such a read in simulation.
2. The merge buffers are eight 16 x 4 distributed RAMs with a skewed layout
   (nibble k of plane c in RAM `(c + k) mod 8`), a rotate on the way in and
   one on the way out.
3. Each ring store is written 32 bits wide and read 8 bits wide (a
   PDPW16KD with a 9-bit read port), at the row's own address.
4. One memory for each size queue, each with one write port.
5. Lane command fields are set whatever the section, a 2-byte field's bytes
   go to both halves of the ring word (the enables pick the half), the narrow
   width comes from a 1-bit flag and the wide code from 16 small distributed
   RAMs, the sums add 2-bit and 5-bit values, the offset fault is read from
   the 33-bit subtract, and the partition check compares 9 bits.
6. The row sizes and the row stream sum the lengths of the earlier columns
   from the registered store outputs that the slice emitter already keeps,
   with one adder, instead of two masked copies of their own. The three
   readers never read the stores in the same cycle.
7. A lane loads its row record head on every take, valid or not, so the pop
   from the chunker reaches the head's clock enable through one gate instead
   of two.

Fixes 1 to 5 are `819d799`, fixes 6 and 7 the commit after it.

## Synthesis

Units alone, at `25def46` and after fix 7:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| `meta_lane` before | 1,897 | 197 | 30 | 1,979 | 11 |
| `meta_lane` after | 1,222 | 198 | 38 | 847 | 11 |
| `batch_parser` before | 4,840 | 740 | 0 | 1,186 | 0 |
| `batch_parser` after | 3,102 | 689 | 16 | 983 | 0 |
| `front_groups` before | 718 | 33 | 0 | 852 | 0 |
| `front_groups` after | 82 | 33 | 28 | 64 | 0 |
| `scatter_lane` before and after | 80 | 8 | 13 | 61 | 0 |

With CCU2C counted as two LUT4 and DPR16X4 as four, one metadata lane went
from 2,411 to 1,770 (1,788 at `819d799`), the parser from 6,320 to 4,542 and
the size queues from 784 to 260. The scatter lane was not changed, since its
queue is already in distributed RAM and it has no wide select. A thermometer
code for the descriptors in use was tried in the parser and saved nothing
(3,193 LUT4 and 642 CCU2C), so it was left out.

Whole design, `flow/synth.sh` and `flow/pnr.sh pack`, the base on a clean
export of `25def46`:

| Cell | `25def46` | `819d799` | after fix 7 |
|---|---|---|---|
| LUT4 | 50,661 | 46,262 | 46,156 |
| CCU2C | 3,988 | 3,969 | 3,982 |
| TRELLIS_DPR16X4 | 934 | 1,010 | 1,010 |
| TRELLIS_FF | 42,288 | 37,065 | 36,689 |
| DP16KD | 144 | 144 | 144 |
| LUT4 by unit | 62,373 | 58,240 | 58,160 |
| TRELLIS_COMB packed | 67,379 (80%) | 63,414 (75%) | 63,332 (75%) |

`flow/unit_sizes.py` puts the front path at 19,385, 15,845 and 15,595 LUT4.
Its unit figures move cells between units, because a cell is named after the
net it drives: the read selects of the size queues drive the cursor engine's
row inputs, so the cursor engine shows 7,208 before and 6,603 after with no
change of its own. The total is the figure to compare.

## Timing and rate

`flow/ooc/front.sh` synthesizes the front end alone and places and routes it
at 125 MHz. Seeds 4 to 6 were placed with the same nextpnr command on the
netlist that the script wrote.

| | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|
| `25def46` | 15,357 | 1,835 | 253 | 11,018 |
| `819d799` | 10,922 | 1,788 | 329 | 5,795 |
| after fix 7 | 10,658 | 1,800 | 329 | 5,419 |

| Seed | `25def46` (MHz) | `819d799` (MHz) | after fix 7 (MHz) |
|---|---|---|---|
| 1 | 78.14 | 71.77 | 73.25 |
| 2 | 81.69 | 81.27 | 75.31 |
| 3 | 75.03 | 77.38 | 77.68 |
| 4 | 76.66 | | 72.47 |
| 5 | 67.42 | | 74.77 |
| 6 | 62.86 | | 79.83 |
| mean | 73.63 | | 75.55 |

Every worst path, before and after, is the loop of the chunker's row stage
through the lanes' queue heads, for example after fix 7 on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source chunker.lane_end_TRELLIS_FF_Q_7.Q
Info:      logic  0.18 10.90 Source lanes[3].lane.head_take_LUT4_Z.F
Info:      setup  0.00 13.65 Source lanes[3].lane.fifo_count_TRELLIS_FF_Q_3.DI
Info: 3.65 ns logic, 10.00 ns routing
```

The seeds spread by up to 19 MHz on one netlist, so three seeds of
`819d799` alone did not show whether it was slower. Six seeds after fix 7
give a mean 1.9 MHz above the base and a worst seed 9.6 MHz above it. The
125 MHz target is not met, as before.

The front unit bench passes (34 cases), `tests/unit/run_all.sh` passes (13
benches), and so do the full-size workloads of the model and the width
schemas in the bench's steady mode (`tests/unit/front/expect.py` with `full:`
and `width:` names, 27 cases). Their cycles are those of `25def46` on every
case but
`full:narrow_shorts_8`, which takes 1,815 cycles instead of 1,814 (267
instead of 266 after the last pair), the wait of fix 1. The top-level short
cases give the same results and latencies as at `25def46` (30 pass, the two
listed misses unchanged), and `flow/lint.sh` is clean.

The ring check was seen to fail: with the wait taken out, `full:narrow_shorts_8`
stops with `meta_lane: ring store 2 read and written at word 0`. A rotate
turned the wrong way fails one case of the front bench.

## Not run

The whole design was not placed or routed with these netlists, so whether
75% of the LUT cells routes is open. The reference model's pytest, the pin
check and the planted-bug run were not repeated; no planted-bug row lies in
the files changed. The merge rotates and the ring wait add logic in front of
the ring write and the emitter's decision, and no out-of-context path reached
them.

