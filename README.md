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
| `make ooc` | out-of-context timing of the cursor engine and of the crossbar with the staging banks at 125 MHz | no |
| `make pnr` | full place and route on the committed seed, timing check, bitstream | no |
| `make seeds` | place and route on four seeds side by side | no |
| `make rate` | the rate and latency model's tables | no |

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
| reference model tests | pass | 70 passed | yes | `make pytest`, CI run at `d60e3ff` |
| link protocol model | no error, under 5 min | 3,440,393 states, 88 s | yes | `runs/model.md`, `fc7c61a` |
| cursor pipeline model | no error, under 5 min | 1,141,247 states, 29 s | yes | `runs/model.md`, `fc7c61a` |
| unit testbenches | pass | 9 of 9 benches pass | yes | `tests/unit/run_all.sh` at `c0c1af0` |
| top-level short cases | pass | 27 of 30 runs pass; the three header-only cases are listed misses of the latency limit | no | `tests/top/run_cases.sh` at `c0c1af0` |
| planted bugs | every row caught | 4 of 4 caught | yes | CI run at `d60e3ff` |
| pin plan | every port on its ball and standard | 41 ports on 75 balls checked against the pin table and the Trellis database | yes | `make pins` |
| device fit | whole design on the LFE5U-85F | 70,069 of 83,640 LUT cells (83%), 144 of 208 EBR, 8 MULT18 | yes | placement at `fbbfaca`, `runs/pnr-4.md` |
| LUT estimate | 51,000 | 64,519 LUT4 by unit (CCU2C as two, DPR16X4 as four) | no | synthesis at `d60e3ff` |
| cursor engine out of context | 125 MHz | 138.20 MHz seed 1, 137.40 seed 2, 129.65 seed 3 | yes | `runs/ooc-cursor.md`, `22fbb41` |
| crossbar and staging banks out of context | 125 MHz | 131.96 MHz seed 1, seeds 2 and 3 not run (the netlist before reached 124.64, 125.50 and 125.09) | seed 1 | `runs/ooc-crossbar.md`, run 14 |
| batch path front end out of context | 125 MHz | 55.76 MHz seed 1, 56.44 seed 2 | no | `runs/ooc-front.md`, `1f6769c` |
| links out of context | 150 MHz sclk, core side 125 MHz | seeds 1 to 3: rx_sclk 164.47, 166.81, 167.42; tx_sclk 156.81, 169.03, 164.93; core side 135.70, 137.36, 136.35 MHz | yes | `runs/ooc-link.md`, run 24 at `ade6063` |
| whole design, every clock | core_clk 93.75, rx_sclk and tx_sclk 150 MHz | routing not finished; post-placement estimate core_clk 30.87, rx_sclk 94.38, tx_sclk 119.66 MHz | no | `runs/pnr-4.md`, `fbbfaca` |
| 1.0 GB/s for every rate workload | every workload | rate model: misses listed in "Rate and latency budget"; no full-length Verilator rate run yet | no | `make rate` |
| first block within 2 us | every batch | worst passing short case 1,955 ns (`malformed_each`); header-only batches 7,176 to 9,005 ns | no | `tests/top/run_cases.sh` at `c0c1af0` |

## Known issues

Every missed target, failing test and unbuilt part, with its cause.

1. **Timing not closed on the whole device.** Routing of the whole design has
   not finished in a run yet, and the post-placement estimate of core_clk is
   30.87 MHz against 93.75 MHz. The batch path front end reaches only 56 MHz
   out of context (parser word take and drop logic, next-section size sum), so
   it sets core_clk. Two placements with the floorplan's logic regions never
   legalized with the static placer (`runs/pnr-3.md`); the placement of
   record keeps only the staging EBR and the tx PLL on fixed sites
   (`make pnr REGIONS=0`). Router1 left 178,286 arcs after 45 minutes on a
   congested placement, and router2 was still iterating when the session ended.
   No hold figure, crossing delay check or bitstream of the whole design
   exists yet, and no four-seed run has been made.
2. **Header-only batches.** `header_only_p1`, `header_only_p2` and
   `header_only_p256` send their first block 7,271, 7,176 and 9,005 ns after
   the last input word against 2,000 ns, and stand as listed misses in
   `tests/top/known_misses.txt`. Their prefix slices (the 16-bit lengths) can
   only be written after the prefix sum (938 ns, all 64 readout groups
   whatever P is), then 512 lane cycles follow, and the egress starts only at
   the seal. The rate model predicted 5.9 to 6.6 us because it leaves out the
   full readout and the crossbar's bank holds. The fix, a slice release in
   block order with the egress following behind a per-block watermark, is not
   built (design review rows 4 and 23).
3. **Out-of-context margins.** The crossbar with the staging banks reaches
   131.96 MHz on the committed seed (run 14), but seeds 2 and 3 of that
   netlist were not run. The netlist before it met 125 MHz on seeds 2 and 3
   only, by less than half a percent. Stage 1 of a bank and the forwarding
   compares into the clears of `near3` are its critical paths. A four-stage
   write pipeline maps to five levels but came to 20,299 LUT4, over the
   unit's limit of 20,000, and was not routed. The link units meet every
   clock on three seeds, but only with the synthesis options of
   `flow/ooc/link.sh`, which leave out the whole design's `-nowidelut`. With
   it, rx_sclk fell to 142.63 and tx_sclk to 132.15 MHz on unchanged paths in
   some runs. The whole design is synthesized flattened, so its cones are not
   mapped by unit as they are out of context.
4. **Size above the estimate.** 64,519 LUT4 against 51,000: the front end
   (20,110), the crossbar and banks (20,754) and the ingress link (5,004) are
   over their estimates. The upgrade's tenth is still free on the device (83%
   used), but not inside the floorplan's regions.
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
7. **Per-bank write queues absorb no burst as built.** The centre issues at
   most one write per bank a cycle, so a queue never holds more than one
   write; a set with two words in one bank is held a second cycle at the
   centre. Design review row 16.
8. **Block table queue.** The cursor engine writes four block entries a cycle
   and the egress table takes one, so a queue in the core delays the seal by
   up to 256 cycles with 256 occupied partitions.
9. **Egress credit window.** The builder needs the host's grant to exceed a
   batch's whole output plus 32 units, which conflicts with the protocol's
   window below 256 units for a 64 KiB batch.
10. **Drop reason precedence.** The parser reports the first fault in stream
    order, the model the lowest code; a batch with a bad length and a later
    partition, offset or oversize fault gets the higher code from the RTL.
11. **Coverage gaps.** No unit bench for `link_tx`, `egress_fifo`,
    `register_block` or the scatter lanes; the top-level testbench has no
    case that loses or corrupts egress frames (`lost_end_notice`,
    `tx_reset_unconfirmed_notice`, `notice_confirm_stall`,
    `tx_reset_two_batches`, `lost_frame_credit` are covered by the link model
    only); egress lanes have no skew or drift in the testbench; the line
    coverage of the testbench has not been measured.
12. **Not built yet:** the release runs (full-length rate runs, coverage,
    gate-level smoke test, four-state Icarus run; the front end does not
    elaborate in Icarus 13), the four-seed place and route, the bitstream of
    the whole design, the flash image with both images, and the key-hashing
    field upgrade.
13. **Receiver clocking.** nextpnr-ecp5 0.11.1 has no DLLDELD cell and cannot
    route a DELAYF into ECLKSYNCB, so the forwarded clock drives ECLKSYNCB
    directly and each lane's eye search absorbs the half-bit offset. nextpnr
    does not time the 300 MHz edge clocks. The DELAYF step of 25 ps and the
    IDDRX2F bit order are assumed.
14. **Error log.** One event a cycle is logged by priority; events of the
    same cycle are counted but not logged. The LANE register's word-delay bit
    reads zero.
15. **Lint of the simulation build.** `flow/lint.sh` (with the primitive
    declarations used for synthesis) is clean, but linting `c2r_top` with the
    behavioural primitive models gives SYNCASYNCNET at `tx_gearing.sv` and
    MULTIDRIVEN on `tx_clk_p`. The notice-crossing reset fix has no direct
    test.
16. **CI time.** `make -j4 test` took about 14 minutes to the top-level
    verdict in a clean clone, against the 20-minute aim; synthesis alone takes
    about 13 minutes.
