# pontarlier-c2r

Columnar-to-row shuffle serializer for the LFE5U-85F-8BG554C. Host batches of
up to 2,048 rows arrive in columnar form on a 16-lane LVDS link, every row is
sized, placed by a per-partition write cursor and scattered into
double-buffered SECDED staging memory, and per-partition row blocks leave on a
second LVDS link. All RTL is SystemVerilog. The card is described in `doc/`,
starting with `doc/specification.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j4 test

It lints the whole design with Verilator, runs the reference model's pytest,
checks the pin plan against the Trellis database and the LPF, runs the unit
testbenches and the top-level testbench on the short cases, synthesizes the
whole design with Yosys (`synth_ecp5 -nowidelut`), packs it with nextpnr-ecp5
and runs the planted-bug checks of `tests/mutants/table.csv`. `.ci/run`
installs the Debian and Python packages it uses. Yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus come with this kind of machine and are checked
for, not installed.

| Target | Does | In CI |
|---|---|---|
| `make test` | all of the above | yes |
| `make model` | Murphi models of the link protocol and the cursor pipeline (needs Debian's `rumur`) | no |
| `make ooc` | out-of-context timing at 125 MHz of the cursor engine, the crossbar with the staging banks, the front end, the egress builder and the write watermark, and of the links at their clocks, and a check that synthesis keeps one lane data copy per RAM row in the crossbar | no |
| `make pnr` | full place and route on the committed seed, timing check, bitstream | no |
| `make seeds` | place and route on four seeds side by side | no |
| `make rate` | the rate and latency model's tables | no |
| `make coverage` | line coverage of the RTL by the top-level testbench over the CI cases | no |

`build/` holds every generated file and is never committed. Stages that take
long (synthesis) are redone when the content of their inputs changes, not
their dates (`scripts/cached`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, link, link protocol, batch path, cursor pipeline, staging memory, egress, rate and latency budget, design review, verification |
| `rtl/` | the design (`c2r_pkg.sv`, `lib/`, `link/`, `core/`, `regs/`, `top/`) |
| `sim/ecp5/` | behavioural models of the ECP5 I/O and clock primitives |
| `constraints/` | the LPF |
| `flow/` | synthesis, place and route, floorplan, timing checks, out-of-context runs |
| `formal/` | Murphi models and their runner |
| `model/` | the bit-exact reference model, case generator and rate model |
| `tests/` | unit testbenches, top-level testbench, cases, planted bugs |
| `runs/` | records of the runs that decided something |

## Status

Figures are from the runs named, each with the commit it was made at. The run
records in `runs/` give the commands and report lines.

| Item | Target | Figure | Met | Source |
|---|---|---|---|---|
| reference model tests | pass | 92 passed | yes | `make test` at `054831b` |
| link protocol model | no error, under 5 min | 3,440,393 states, 88 s | yes | `runs/model.md`, `fc7c61a` |
| cursor pipeline model | no error, under 5 min | 1,145,727 states, 59 s (stale bits in place of the valid table) | yes | `make model` (cursor) at `3575182` |
| unit testbenches | pass | 14 benches, all pass, none listed | yes | `make test` at `054831b`, `make unit` at `18e6fcb` |
| top-level short cases | pass | 40 of 42 runs pass; `header_only_p256` (8,978 ns) and `header_only_nulls_p3` (2,290 ns) are listed misses of the latency limit | no | `make top` at `18e6fcb` |
| planted bugs | every row caught | 4 of 4 caught | yes | `make test` at `054831b` |
| pin plan | every port on its ball and standard | 41 ports on 75 balls checked against the pin table and the Trellis database | yes | `make pins` |
| device fit | whole design placed and routed on the LFE5U-85F | routed with router1 on four seeds, 54,356 of 83,640 LUT cells (64%), 25,930 FF, 176 of 208 EBR, 10 MULT18, bitstream packed (1,557,202 bytes on seed 1) | yes | `runs/pnr-35.md` run 35, `4554bc2` |
| LUT estimate | 51,000 | 49,792 LUT4 by unit (CCU2C as two, DPR16X4 as four): 38,862 LUT4, 25,930 FF, 176 EBR | yes | `make synth` at `18e6fcb` |
| cursor engine out of context | 125 MHz | 152.42 MHz seed 1, 147.56 seed 2 | yes | `runs/size-cursor.md`, `e111d6c` |
| crossbar and staging banks out of context | 125 MHz | 141.00, 142.63 and 141.92 MHz on seeds 1 to 3 with the byte-write bank and 32-bit lane words | yes | `runs/pnr-23.md`, `fedeac2` |
| batch path front end out of context | 125 MHz | 101.17, 101.38 and 102.97 MHz on seeds 1 to 3 (108.39, 103.59 and 106.02 on seeds 4 to 6), 15,617 LUT4 with CCU2C as two | no | `runs/ooc-front.md` run 47, `e4c8718` |
| links out of context | 150 MHz sclk, core side 125 MHz | seeds 1 to 3 with `-nowidelut`: rx_sclk 162.89 to 172.77, tx_sclk 172.62 to 177.43, core side 131.54 to 135.63 MHz | yes | `runs/size-link.md` run 32, `284f6fb` |
| whole design, every clock | core_clk 93.75, rx_sclk and tx_sclk 150 MHz, no hold violation | seed 1: core_clk 59.73, rx_sclk 132.35, tx_sclk 148.28 MHz; seeds 2 to 4: core_clk 58.99 to 66.47, rx_sclk 125.41 to 140.02, tx_sclk 155.11 to 156.67 MHz; no hold violation; edge clocks untimed by nextpnr | no | `runs/pnr-35.md` run 35, `4554bc2` |
| 1.0 GB/s for every rate workload | every workload | rate model: misses listed in "Rate and latency budget"; no full-length Verilator rate run yet | no | `make rate` |
| testbench line coverage | 90% | 96.9% of 3,417 Verilator line points over the CI cases | yes | `runs/coverage.md`, `c48f818` |
| first block within 2 us | every batch | `header_only_p256` 8,978 ns and `header_only_nulls_p3` 2,290 ns; every other case within the limit | no | `make top` at `18e6fcb` |
| egress builder out of context | 125 MHz | 135.48, 136.56 and 137.02 MHz on seeds 1 to 3 | yes | `runs/ooc-egress.md`, `2451fbc` |

## Known issues

Every missed target, failing test and unbuilt part, with its cause.

1. **Whole-design timing.** The whole design places and routes with the
   static placer and router1 on four seeds in 17 to 18 minutes each (run 35
   at `4554bc2`, `runs/pnr-35.md`). On the committed seed 1 core_clk reaches
   59.73 MHz against 93.75 MHz, rx_sclk 132.35 MHz and tx_sclk 148.28 MHz
   against 150 MHz; seeds 2 to 4 reach core_clk 58.99 to 66.47 MHz and
   rx_sclk 125.41 to 140.02 MHz, and meet tx_sclk (155.11 to 156.67 MHz).
   nextpnr reports no hold violation and every clock crossing stays within
   its bound. The worst core_clk path on every seed starts at the ingress
   FIFO's block RAM, whose read data reaches the parser without a register
   (16.74 ns on seed 1, 10.75 ns of it routing), and the parser, the egress
   builder, the status registers, the batch word count in `c2r_core`, the
   lanes and the credit logic hold the other late inputs (1,546 on seed 1 by
   `flow/endpoints.py`). The worst rx_sclk paths run from the gearing to the
   trainer's eye search and from the register block's lane select across
   the die; the worst tx_sclk path of seed 1 starts at the domain reset
   flip-flop. nextpnr does not time the 300 MHz edge clocks (item 14), so
   `flow/check_timing.py` fails them as unchecked. Router2 does not finish
   on these placements (run 32, `runs/pnr-23.md`), so `make pnr` uses
   router1. The floorplan's logic regions never legalized with the static
   placer (`runs/pnr-3.md`), and link regions kept router1 from finishing
   (`runs/timing-link.md`), so `make pnr` fixes only the staging EBR and the
   PLLs. Not done: the release's four seeds meeting every clock, the flash
   image with both images.
2. **Header-only batches.** The egress now follows a batch made of prefix
   slices only from its commit, behind a watermark of the rows whose last
   slice has landed (`runs/header-latency.md`). `header_only_p1`,
   `header_only_p2` and `header_only_late_p2` pass at 1,843, 1,788 and
   1,837 ns, with 157 ns of margin at worst. `header_only_p256` (8,965 ns)
   stays a listed miss because the slices are still written in row order, so
   each of the first three blocks is complete only near the end of the
   batch, and its 256 block table entries drain for 2.1 us before the take.
   `header_only_nulls_p3` (2,283 ns) is a listed miss because a row of three
   slices is complete only in the last pass. A slice release in block order
   would fix both and is not built. The crossbar holds that keep the filling
   half's ports apart lengthen the slice phase of `header_only_p1` from 512
   to about 855 cycles; no rate run measures that cost. No top-level case
   resets the tx domain while a batch is followed, because the host cannot
   send the fault's word while the work gate holds the credit; the egress
   unit bench covers that flush.
3. **Out-of-context margins.** The crossbar with the staging banks meets
   125 MHz on three seeds at 141.00 to 142.63 MHz (`fedeac2`,
   `runs/pnr-23.md`), with the crossbar's issue logic as the worst path,
   since the bank writes bytes under byte enables and updates only the check
   bits. The `keep` rules that hold the crossbar's copies apart
   (on the process, not the signal, and a block of its own for an array
   element) are easy to break in a later edit; `make ooc` checks the row
   copies. The batch path front end reaches 101.17
   to 108.39 MHz on six seeds (`runs/ooc-front.md`, run 47), against 72.47
   to 79.83 MHz before: the lane heads are copied beside the chunker again,
   used in place while no copy is held so no section takes a cycle more, and
   the parser, lane and chunker paths that followed are registered a cycle
   ahead or reduced to selects. The worst paths, 9.2 to 9.9 ns with 7.2 to
   7.5 ns of routing, lie in the chunker's row-stage loop and between the
   scatter lanes, the chunker's output and the lanes' slice queues; 125 MHz
   is not met. The changes cost the whole design 1,796 LUT4 by unit and
   1,305 flip-flops (`runs/ooc-front.md`, Whole design). The links meet every clock on three seeds with
   `-nowidelut` (`runs/size-link.md`); tx_sclk depends on the seed through
   the egress FIFO's unregistered block RAM read and its Gray decode. The
   egress builder meets 125 MHz with 7 to 9% to spare
   (`runs/ooc-egress.md`). Units are synthesized with their hierarchy kept
   out of context, while the whole design is flattened, so their depth gains
   may not all carry over.
4. **Size against the estimate.** 49,792 LUT4 by unit against 51,000 at
   `18e6fcb` (49,464 at `fedeac2`, 55,214 at `f6fe9ef`, before the
   byte-write bank). Batch control with the egress builder and the write
   watermark (3,895 against 2,000) and the registers with the counters and
   the error log (2,741 against 2,500, 2,211 at `fedeac2`, before the
   counter increments were registered) are over their estimates, while the
   crossbar and banks (13,873 against 17,000), the front path (17,483
   against 18,000), the cursor engine (4,906), the ingress link (3,386) and
   the egress FIFO with its link (1,779) are within theirs.
   `flow/unit_sizes.py` charges a cell to the unit whose net it drives, so
   cells move between units when only names change (up to a few hundred
   LUT4). The design takes 176 of 208 EBR against the requirements'
   estimate of 134, because each staging bank keeps its check bits in block
   RAMs of their own (96 EBR for staging against 64), and the cursor engine
   takes 16 against 4. Packed, the design fills 64% of the LUT cells.
   The cursor engine's bank codes keep a 2-bit code per
   store word in block RAM across batches, so an upset code bit stays until
   the partition's owning lane next writes it, and the four copies of a bank
   must start with equal codes (design review row 32). Its stale bit and
   2-bit batch generation, which replaced the 256-entry valid table
   (`runs/size-cursor.md`), are held in block RAM the same way and have no
   upset estimate either; the Murphi model checks that every entry is stale
   at each restart, but drops and resets are outside it and only the cursor
   bench covers them. After a reset `row_ready` rises at r+72 instead of
   r+3, and after the fourth dropped batch in a row at t+73 instead of t+8,
   while the 64 groups are scrubbed; no top-level case measures either.
5. **Rate misses in the rate model** at the 8-unit window: `late_single_row`,
   `string_8_one`, `string_16_one` and `mixed_24_uniform` (up to 8%), and the
   header-only latency. The ingress window was widened from the plan's 6 units
   to 8 (design review row 25). No full-length rate run in Verilator has been
   made, so the rate is shown by the model only.
6. **Work gate as built** differs from the rate budget's rule: it drops the
   `min(122, Wp)` term and adds a fallback grant, and its rate cost is not
   measured ("Link protocol", section "Card choices"). While a batch waits for
   its bases, the gate counts the previous batch's slices as draining one a
   cycle, which is optimistic when the crossbar holds the lanes; no case
   measures the effect.
7. **No per-bank write queues.** The crossbar keeps one head register per
   bank (`runs/size-staging.md`), and a set with two words in one bank is
   held a second cycle at the centre. The rate budget chapter and the rate
   model still assume per-bank queues that absorb bursts, so the model's
   figures for bank conflicts are optimistic by an amount not measured.
8. **Block table queue.** The cursor engine writes four block entries a cycle
   and the egress table takes one, so a queue in the core delays the seal by
   up to 256 cycles with 256 occupied partitions, and the next batch's first
   row group waits as long, since the queues hold one batch's entries at a
   time (design review row 35).
9. **Egress credit window.** The builder needs the host's grant to exceed a
   batch's whole output plus 32 units, which conflicts with the protocol's
   window below 256 units for a 64 KiB batch.
10. **Drop reason precedence.** The parser reports the first fault in stream
    order, the model the lowest code; a batch with a bad length and a later
    partition, offset or oversize fault gets the higher code from the RTL.
11. **Coverage gaps.** The top-level testbench has no case that loses or
    corrupts egress frames (`lost_end_notice`,
    `tx_reset_unconfirmed_notice`, `notice_confirm_stall`,
    `tx_reset_two_batches`, `lost_frame_credit` are covered by the link model
    only); egress lanes have no skew or drift in the testbench. No case
    cuts an egress data frame with a core reset shorter than the rest of
    the frame, because a core reset through CONTROL lasts at least one SPI
    transfer (about 10 us), so the transmitter's handling of such a frame is
    checked by the `link_tx` bench alone. Line coverage of the CI cases is
    96.9% against the 90% release target (`runs/coverage.md`), while toggle
    and branch coverage are not measured.
12. **Points the documents leave open.** No unit bench case is listed as a
    miss since the eight disagreements between the RTL and the documents were
    resolved ("Verification", section "Listed misses"). Six points that the
    chapters leave open are untested and stand under "Open questions" there:
    an unused address inside a domain's range, the high word of a counter
    read alone, a read of COUNTER_CLEAR, a core event reaching the log during
    a reg reset, how soon an idle frame carries a changed field, and the
    egress FIFO's almost_full margin.
13. **Not built yet:** the release runs (full-length rate runs,
    gate-level smoke test, four-state Icarus run; the front end does not
    elaborate in Icarus 13), a four-seed place and route that meets every
    clock (bitstreams are packed from the routed runs, none meets timing),
    the flash image with both images, and the key-hashing field upgrade.
14. **Receiver clocking.** nextpnr-ecp5 0.11.1 has no DLLDELD cell and cannot
    route a DELAYF into ECLKSYNCB, so the forwarded clock drives ECLKSYNCB
    directly and each lane's eye search absorbs the half-bit offset. nextpnr
    does not time the 300 MHz edge clocks. The DELAYF step of 25 ps and the
    IDDRX2F bit order are assumed.
15. **Error log.** One event a cycle is logged by priority; events of the
    same cycle are counted but not logged. The LANE register's word-delay bit
    reads zero.
16. **Lint of the simulation build.** `flow/lint.sh` (with the primitive
    declarations used for synthesis) is clean, but linting `c2r_top` with the
    behavioural primitive models gives SYNCASYNCNET at `tx_gearing.sv` and
    MULTIDRIVEN on `tx_clk_p`. The notice-crossing reset fix has no direct
    test.
17. **CI time.** `.ci/run` took 9 min 18 s in a clean clone with an empty
    HOME at `18e6fcb` (13 min 23 s at `3b80fd3` on a loaded machine).
    Earlier it took 9 min 15 s in a clean clone with an empty
    HOME at `40ceb0b` and 9 min 14 s at `f6fe9ef`, and 10 min 38 s at
    `0a8d493` on a machine shared with two place and route runs and three
    out-of-context runs, against the 20-minute aim. Synthesis takes most of it, so CI time grows with the
    design.
18. **Repeated code in the benches and flow scripts.** The unit benches of
    `link_tx` and `link_rx` each carry their own bit-serial reference CRCs,
    close to those of the `crc` bench, the register bench repeats the same
    reset, read and check sequence in neighbouring cases (its two new
    not-ready cases too), the cursor bench's drop and reset cases and two
    egress bench cases repeat their set-up lines, the crossbar declares its
    port and head structures with the same fields but one, and the out-of-context scripts
    of the link and the staging memory repeat the same seed loop. A shared
    bench package and one seed runner would remove them; neither is written.
19. **Latency after drops.** A dropped or aborted half is swept only up to
    the highest bank word that its batch's chunks reached, and a dropped
    half that no chunk reached is freed without a sweep (design review rows
    34 and 48). `bases_before_grant` passes at 1,822 ns, `malformed_each
    +seed=1` at 1,903 ns and `written_drops_in_a_row` at 1,622 ns
    (`runs/sweep-skip.md`, `runs/sweep-top.md`), with 178 ns and 97 ns of
    margin in the first two. The sweep still takes a cycle for each bank
    word up to that top, one half at a time, so a large batch dropped after
    most of its chunks were written, closely followed by a second such drop,
    can still make the next batch wait up to about 512 cycles for a half;
    no case has that sequence. An aborted half is swept to the top of its
    whole batch (word 511 and 5,472 ns in `tx_reset_mid_drain`).
    `sweep_top` is a 9-bit net from batch control to all 16 banks.
20. **Block table queue epochs.** The core's block table queues hold one
    batch's entries at a time and carry that batch's epoch, and batch
    control sees the filling batch's own bases (design review row 35;
    `table_queue_p256` and `table_queue_overlap` pass). No case queues a
    later batch's entries while the filling batch still waits for its seal,
    so the epoch check that keeps them out of its table is untested: a
    planted fault without it passes every case (`runs/table-queue.md`). The
    4-bit epoch relies on a dropped batch's entries never outliving 16
    `batch_start` pulses, and they are discarded in the cycle after the
    first `batch_start` that follows their batch.
21. **Lane stores without read-during-write logic.** The metadata lanes'
    block RAM stores rely on the rules of "Batch path", section "Lane
    storage", that no used read meets a write of the same word; simulation
    assertions check them, no proof does. The slice emitter waits a cycle
    when it catches up with a 2-byte narrow column. In steady mode with a
    single case file the front bench misses one check that the stream was
    taken whole.
22. **Register reads by address.** Counter, credit and LANE words are now
    fetched from their domain under a four-phase handshake after the
    address is known, and a word that has not arrived at the decision is
    answered not ready (design review row 33). No top-level case stops the
    forwarded clock during a register read, and the 8-bit frame counts of
    `core_status` have no direct test. The register bench is built with
    `--output-split-cfuncs 0` because Verilator 5.046 loses a `fork`'s join
    state when it splits a long process. A block table entry now reaches
    the egress table one cycle after it is written, which costs about 11 ns
    of the first-block margin.
23. **Design review of the size changes.** Rows 33 to 40 come from a
    reading of the changes made to fit the device and from tracing their
    cases, which found the faults of rows 33 to 36. Rows 37 to 40 (the
    staging read word, the cursor engine's stale bits and generations, the
    egress FIFO head register and the parser's wide codes) list the cases
    worked with no fault found (`runs/review-size.md`). The cursor store's
    block RAM in 36-bit mode takes the low half of a word from the A output,
    as Yosys maps it, while nextpnr's lowering of the PDPW16KD primitive puts
    it on the B output; which is right was not settled, and the netlist check
    of the cursor bench follows Yosys. A `batch_start` in the cursor engine's
    restart cycle is lost (harmless by reading) and has no case.
24. **Planted-bug time-out on a loaded machine.** The mutant harness gives
    each bench 900 s, and on a loaded machine the staging bench's build
    alone took 955 s, so a run can time out (which counts as a failure, not
    a catch).
25. **Staging bank check bits.** A write adds its bytes under byte enables
    and XORs their check bits into the word's, which holds only because
    every byte of a half is zero when its batch starts and is written once;
    simulation assertions in `staging_bank` and `c2r_core` check both, no
    proof does. Writes neither read nor correct the old data, so a flipped
    bit is reported only when the egress reads its word, and a flipped check
    bit is overwritten without a report when the next write of its word is
    a full write or takes its check bits from the pipeline (design review
    row 44). The byte-write bank needs 96 EBR for staging against 64, so the
    design takes 176 of 208 EBR and leaves 32 for the field upgrade.
26. **Front end timing changes.** The chunker's output holds two sets, so
    while the scatter lanes stall it can run one set further ahead than
    before; no case or steady-bench batch showed a difference. With the
    lane head copies, `malformed_each` at its CI seed passes only because
    no section takes a cycle more than before: one cycle more per wide or
    variable section lets the frame-fault batch take a half before its drop,
    and the next batch then waited 4.6 us for the sweep (`runs/ooc-front.md`).
    Since the sweep skips unwritten halves and stops at the written top
    (item 19), that wait is shorter, but no run has measured the case with
    the extra cycle since.
27. **Work gate accounting after the registered stages.** Since the work
    gate's backlog and section cost are registered (`runs/timing-core.md`),
    the words held between the ingress FIFO's skid pair and the lanes are
    counted neither as outstanding nor in the backlog for up to two cycles.
    A simulation assertion bounds the backlog's rise over those two cycles
    to eight slices; no proof covers it and no rate run measures the gate
    since the change.
