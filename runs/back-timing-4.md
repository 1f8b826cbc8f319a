# Back half timing, fourth pass

This pass was meant to shorten the crossbar's path from the pending flags
through the part selection into the write queues, which made seed 4 of run
50 miss core_clk (`core.staging.crossbar.queue[12].issued_here`, 10.93 ns,
9.09 ns of it routing). Only the out-of-context baseline was run before the
time for the pass ran out. The RTL is unchanged.

## Baseline out of context

    STAGING_SEEDS="1 2 3" sh flow/ooc/staging.sh
    OUT=build/base/bcN SEED=N UNITS=batch_control sh flow/ooc/egress.sh   # N = 1, 2, 3

| Unit | Seed | MHz (125 target) | Worst path | Logic, routing (ns) |
|---|---|---|---|---|
| crossbar with banks | 1 | 143.64 | `pending` through `part_second` logic into `queue[12].issued_here` | 1.48, 5.49 |
| crossbar with banks | 2 | 146.52 | `pending` through `part_second` logic into `queue[8].issued_here` | 1.48, 5.35 |
| crossbar with banks | 3 | 147.86 | `queue[13].head_slot` through the ring read into `popped_write` | 1.29, 5.47 |
| `batch_control` | 1 | 155.01 | `half_state[0]` into `sweep_count` | 2.06, 4.40 |
| `batch_control` | 2 | 158.73 | `head` into `half_state[0]` CE | 1.65, 4.64 |
| `batch_control` | 3 | 162.28 | `issue` into `half_state[0]` CE | 1.65, 4.51 |

    check_staging: FAIL: 17160 LUT4 after synthesis, more than 17000     (seeds 1, 2 and 3)
    Info: Max frequency for clock 'clk': 143.64 MHz (PASS at 125.00 MHz)  (seed 1)
    PASS: clk reaches 155.01 MHz, target 125.00 MHz                      (batch_control, seed 1)

The crossbar with the banks meets 125 MHz on all three seeds, and on seeds
1 and 2 its worst path is the one that failed in the whole device. Out of
context the routing of that path is 5.4 to 5.5 ns, against 9.09 ns when the
whole device spreads the crossbar across the staging banks. `batch_control`
is 612 LUT4 and 235 flip-flops, and its worst paths run into `half_state[0]`
and `sweep_count`. Its LUT levels were not counted.

## Not done or not checked

- No RTL was changed. The pending flags, the part selection and the bank
  copies (`issued_here`, `second_here`, `target_here`) are as before, so
  the whole-device miss of seed 4 stands.
- The crossbar with the banks stays at 17,160 LUT4, over the
  specification's 17,000, and `flow/ooc/staging.sh` fails on size on every
  seed.
- `flow/input_depth.py` was not run on batch control, so it is not known
  whether any of its paths behind the reset register has more than 5 LUT
  levels.
- Lint, the unit benches and the top-level suite were not run, because no
  file they read was changed.
- No whole-device place and route was run.
