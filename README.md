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
whole design with Yosys (`synth_ecp5 -nowidelut`), checks in the netlist
that the 300 MHz edge clocks reach only edge clock and IOLOGIC cells, packs
the design with nextpnr-ecp5 and runs the planted-bug checks of
`tests/mutants/table.csv`. `.ci/run`
installs the Debian and Python packages it uses. Yosys, nextpnr-ecp5,
ecppack, Verilator and Icarus come with this kind of machine and are checked
for, not installed.

| Target | Does | In CI |
|---|---|---|
| `make test` | all of the above | yes |
| `make model` | Murphi models of the link protocol and the cursor pipeline (needs Debian's `rumur`) | no |
| `make ooc` | out-of-context timing at 125 MHz of the cursor engine, the crossbar with the staging banks, the front end, the egress builder, the write watermark, batch control and the status unit, and of the links at their clocks, and a check that synthesis keeps the sweep command's copies apart | no |
| `make pnr` | full place and route on the committed seed, timing and crossing check, bitstream (`REGIONS=1` applies the unit regions) | no |
| `make seeds` | place and route on four seeds side by side | no |
| `make rate` | the rate and latency model's tables | no |
| `make fullrate` | full-length rate runs of 120 workloads on the RTL in Verilator, with the rate model's figure beside each | no |
| `make coverage` | line coverage of the RTL by the top-level testbench over the CI cases, at least 90% | no |
| `make gate` | the top-level testbench on the synthesized netlist | no |
| `make fourstate` | a four-state Icarus run of the synthesized netlist, no unknown control output after reset | no |
| `make release` | every full-size check in turn, with a summary in `build/release/summary.md` | no |

`build/` holds every generated file and is never committed. Stages that take
long (synthesis) are redone when the content of their inputs changes, not
their dates (`scripts/cached`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, pin and bank plan, clocks and resets, I/O budgets, floorplan, link, link protocol, batch path, cursor pipeline, staging memory, egress, rate and latency budget, design review, verification |
| `rtl/` | the design (`c2r_pkg.sv`, `lib/`, `link/`, `core/`, `regs/`, `top/`) |
| `sim/ecp5/` | behavioural models of the ECP5 I/O and clock primitives |
| `constraints/` | the LPF |
| `flow/` | synthesis, place and route, floorplan, timing checks, out-of-context runs |
| `formal/` | Murphi models and their runner |
| `model/` | the bit-exact reference model, case generator and rate model |
| `tests/` | unit testbenches, top-level testbench, full-length rate runs, gate-level and four-state runs, release script, cases, planted bugs |
| `runs/` | records of the runs that decided something |

## Status

Figures are from the runs named, each with the commit it was made at. The run
records in `runs/` give the commands and report lines.

| Item | Target | Figure | Met | Source |
|---|---|---|---|---|
| reference model tests | pass | 92 passed | yes | `make test` at `054831b` |
| link protocol model | no error, under 5 min | 3,440,393 states, 88 s | yes | `runs/model.md`, `fc7c61a` |
| cursor pipeline model | no error, under 5 min | 1,145,727 states, 59 s (stale bits in place of the valid table) | yes | `make model` (cursor) at `3575182` |
| unit testbenches | pass | 14 benches, all pass, none listed | yes | `tests/unit/run_all.sh` at `29efba6` |
| top-level short cases | pass | 40 of 42 runs pass; `header_only_p256` (8,971 ns) and `header_only_nulls_p3` (2,303 ns) are listed misses of the latency limit | no | `tests/top/run_cases.sh` at `29efba6` |
| planted bugs | every row caught | 4 of 4 caught | yes | `make test` at `054831b` |
| pin plan | every port on its ball and standard | 41 ports on 75 balls checked against the pin table and the Trellis database | yes | `make pins` |
| device fit | whole design placed and routed on the LFE5U-85F | routed with router1 on four seeds, 55,482 of 83,640 LUT cells (66%), 26,901 FF, 176 of 208 EBR, 6 MULT18, bitstream packed (1,605,351 bytes on seed 1) | yes | `runs/pnr-38.md` run 39, `29efba6` |
| LUT estimate | 51,000 | 50,684 LUT4 by unit (CCU2C as two, DPR16X4 as four): 39,270 LUT4, 26,901 FF, 176 EBR | yes | `make synth` at `29efba6` |
| cursor engine out of context | 125 MHz | 152.42 MHz seed 1, 147.56 seed 2 | yes | `runs/size-cursor.md`, `e111d6c` |
| crossbar and staging banks out of context | 125 MHz | 141.00, 142.63 and 141.92 MHz on seeds 1 to 3 with the byte-write bank and 32-bit lane words | yes | `runs/pnr-23.md`, `fedeac2` |
| batch path front end out of context | 125 MHz | 110.83, 113.74 and 108.40 MHz on seeds 1 to 3 (109.43, 104.58 and 105.93 on seeds 4 to 6), 16,737 LUT4 with CCU2C as two | no | `runs/timing-front.md`, `0a8ebee` |
| links out of context | 150 MHz sclk, core side 125 MHz | seed 1: rx_sclk 164.77, tx_sclk 176.58, core side 139.30 MHz (seeds 1 to 3 at `284f6fb`: rx_sclk 162.89 to 172.77, tx_sclk 172.62 to 177.43, core side 131.54 to 135.63 MHz) | yes | `runs/timing-reset.md`, `12c62a6`; `runs/size-link.md` run 32 |
| whole design, every clock | core_clk 93.75, rx_sclk and tx_sclk 150 MHz, no hold violation | seed 1: core_clk 67.61, rx_sclk 159.46, tx_sclk 150.40 MHz; seeds 2 to 4: core_clk 72.65 to 77.60, rx_sclk 156.54 to 167.28, tx_sclk 155.93 to 159.90 MHz; no hold violation on any seed; edge clocks untimed by nextpnr | no (core_clk) | `runs/pnr-38.md` run 39, `29efba6` |
| 1.0 GB/s for every rate workload | every workload | rate model: misses listed in "Rate and latency budget"; no full-length Verilator rate run yet | no | `make rate` |
| testbench line coverage | 90% | 96.9% of 3,417 Verilator line points over the CI cases | yes | `runs/coverage.md`, `c48f818` |
| first block within 2 us | every batch | `header_only_p256` 8,971 ns and `header_only_nulls_p3` 2,303 ns; every other case within the limit, `malformed_each` (1,982 ns) and `bases_before_grant` (1,975 ns) with the least margin | no | `tests/top/run_cases.sh` at `29efba6` |
| egress builder out of context | 125 MHz | 133.62, 144.43 and 137.10 MHz on seeds 1 to 3 | yes | `runs/timing-paths.md` |

## Known issues

Every missed target, failing test and unbuilt part, with its cause.

1. **Whole-design timing.** `make seeds` at `29efba6` (run 39,
   `runs/pnr-38.md`) routes all four seeds with the static placer and
   router1, with no hold violation and every clock crossing within its
   bound. rx_sclk (156.54 to 167.28 MHz) and tx_sclk (150.40 to
   159.90 MHz) meet 150 MHz on every seed, tx_sclk on the committed seed 1
   with 0.3% to spare. core_clk misses on every seed: 67.61 MHz on seed 1
   and 72.65 to 77.60 MHz on seeds 2 to 4, against 93.75 MHz (58.99 to
   66.47 MHz at `4554bc2`, run 35). The late core_clk inputs (292 to 715 by
   `flow/endpoints.py`) are mostly routing across half the die: the cursor
   engine's base registers behind the chunker's output handshake and the
   scatter lanes' base table address, the write watermark's release, batch
   control's half state behind the staging banks' sweep, the parser, the
   chunker and the lanes. Router1 took 43 minutes on seed 1 and 10 to 14
   minutes on the others. nextpnr does not time the 300 MHz edge clocks
   (item 14), so `flow/check_timing.py` fails them as unchecked. Router2
   does not finish on these placements (run 32, `runs/pnr-23.md`), so
   `make pnr` uses router1. The floorplan's logic regions never legalized
   with the static placer (`runs/pnr-3.md`), and link regions kept router1
   from finishing (`runs/timing-link.md`), so `make pnr` fixes only the
   staging EBR and the PLLs. Not done: the release's four seeds meeting
   every clock, the flash image with both images.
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
   copies. The batch path front end reaches 110.83, 113.74 and 108.40 MHz
   on seeds 1 to 3 and 104.58 to 109.43 MHz on seeds 4 to 6 at `0a8ebee`
   (`runs/timing-front.md`), against 105.62 to 111.50 MHz for `4554bc2`
   built the same way, so its worst path did not move beyond the spread of
   the seeds, while the endpoints later than 8 ns fell from 420 to 135 on
   average. The worst paths left (8.8 to 9.6 ns, mostly routing) are the
   handshake between the chunker's output, the four scatter lanes and their
   slice queues, a lane's choice among the three readers of its row stores,
   the chunker's word-closed signal to about 115 registers and the chunk
   build; each needs a change of the interfaces between those units, which
   is not made. 125 MHz is not met. Earlier runs are in `runs/ooc-front.md`. The links meet every clock out of context (seed 1 at
   `12c62a6`: rx_sclk 164.77, tx_sclk 176.58, core side 139.30 MHz,
   `runs/timing-reset.md`). The egress builder meets 125 MHz at 133.62,
   144.43 and 137.10 MHz on seeds 1 to 3 (`runs/timing-paths.md`). Units are synthesized with their hierarchy kept
   out of context, while the whole design is flattened, so their depth gains
   may not all carry over.
4. **Size against the estimate.** 50,684 LUT4 by unit against 51,000 at
   `29efba6` (39,270 LUT4, 4,211 CCU2C, 748 DPR16X4, 26,901 FF; 49,792 at
   `18e6fcb`). The front path (18,555 against 18,000, after the front end
   timing changes of `runs/timing-front.md`), batch control with the egress
   builder and the write watermark (3,813 against 2,000) and the registers
   with the counters and the error log (2,746 against 2,500) are over their
   estimates, while the crossbar and banks (13,898 against 17,000), the
   cursor engine (4,906), the ingress link (3,264) and the egress FIFO with
   its link (1,827) are within theirs.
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
17. **CI time.** `.ci/run` took 5 min 23 s in a clean clone with an empty
    HOME at `f29cf92` (5 min 57 s at `1107e20`, on a machine also running
    one place and route)
    and 9 min 18 s at `18e6fcb` and 13 min 23 s at `3b80fd3` on earlier
    machines, against the 20-minute aim. Synthesis takes most of it, so CI
    time grows with the design.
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
    34 and 48). At `29efba6` `bases_before_grant` passes at 1,975 ns,
    `malformed_each` at 1,982 ns on both CI seeds and
    `written_drops_in_a_row` at 1,642 ns, so the first two keep only 25 and
    18 ns of margin. `bases_before_grant` was at 1,828 ns before the link
    reset registers (1,962 ns at `12c62a6`, `runs/timing-reset.md`), and the
    ingress FIFO's output slots add a core cycle to every case (7 to 14 ns);
    why the link change moves this case by 134 ns was not traced. The sweep still takes a cycle for each bank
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
    The metadata lane's emitter flags, ring clash, queue room and stream
    flag are registered a cycle ahead (`runs/timing-front.md`), and
    simulation assertions hold each against the expression it replaced (the
    queue room assertion fired on a planted threshold). The first form of
    the stream flag's assertion fired in the front bench: the registered
    flag follows a change of the lane's row count a cycle late, so a stream
    that starts before the count is known waits a cycle more. That can only
    hold a read back, which the assertion now checks, and no bench measures
    the cycle.
27. **Work gate accounting after the registered stages.** Since the work
    gate's backlog and section cost are registered (`runs/timing-core.md`),
    the words held between the ingress FIFO's output slots and the lanes are
    counted neither as outstanding nor in the backlog for up to two cycles.
    A simulation assertion bounds the backlog's rise over those two cycles
    to eight slices; no proof covers it and no rate run measures the gate
    since the change.
28. **Reset registers and their extra cycles.** Every unit of the rx, tx and
    core domains takes its reset from a kept register of its own, released
    one cycle after the domain reset (`rtl/top/reset_tree.sv`,
    `runs/timing-reset.md`). The link gearing and the receiver's trainer and
    deskew search leave reset one further cycle later, and the trainer's
    lane decisions and the marker search act a cycle late. Apart from the
    top-level cases that train, retrain and reset each domain, no case
    measures these cycles. The assertions that check the registers set a
    cycle ahead in the links, the trainer and the LANE register are
    simulation only; none is proved.
29. **Ingress FIFO output slots.** The pair reaches the parser from one of
    two registers read in turn, one core cycle later than from the block
    RAM (`runs/pnr-35.md`, runs 36 and 37). The link bench checks that a
    filled FIFO gives a pair every cycle, and the first-block latencies rose
    by 7 to 14 ns.
30. **Egress bench gap.** A planted fault in which the egress builder's
    second read ignores `second_ready` (a followed half whose pair is not yet
    readable) passed the egress unit bench; that case rests on the new
    simulation assertion and on the top-level cases (`runs/timing-paths.md`).
31. **core_clk paths not yet taken.** Batch control's grant, drop-ready
    logic and 16-bit sequence compare (up to 12.8 ns), the status event log
    behind the frame-count crossing (12.6 ns) and the cursor engine's base
    registers behind the lanes' `base_address` stay late in the whole design
    (`runs/timing-paths.md`); no change has been made to them.
