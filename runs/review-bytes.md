# Design review of the byte-write staging bank

`57e74a7` writes the data bytes of a staging word under byte enables and
reads and writes back only its 8 check bits, with the check bits of each
half in a block of their own. It was read against the staging memory
chapter, the specification's staging and block RAM sections, "Reads of a
filling half" and the interface chapter, and its cases were worked cycle by
cycle, then run on a bank alone. The results are rows 42 to 47 of the design
review. Three faults were found. The RTL is unchanged.

## Block RAM mapping

The bank registers the RAM outputs in `data_read_word[2]` and
`check_read_word[2]`. Yosys takes these unpacked arrays for memories, so
`memory_dff` finds no flip-flop to merge into the RAM read ports and each
staging memory keeps an asynchronous read, which only LUT RAM has.

    mapping memory c2r_top.core.staging.bank[3].staging_bank.half1_check via $__TRELLIS_DPR16X4_
    mapping memory c2r_top.core.staging.bank[3].staging_bank.half1_data via $__PDPW16KD_
    Info:         TRELLIS_COMB:   77394/  83640    92%
    Info:               DP16KD:     144/    208    69%
    check_staging: FAIL: 0 of 64 staging data and check memories mapped to block RAM

| Netlist | LUT4 | DPR16X4 | FF | EBR | Source |
|---|---|---|---|---|---|
| whole design, `f6fe9ef` | 44,366 | 748 | 34,070 | 144 | README, CI dry run |
| whole design, `57e74a7` | 49,760 | 2,796 | 31,174 | 144 | `flow/synth.sh` |
| whole design, `57e74a7` with one output register for each half | 38,865 | 748 | 26,566 | 176 | `flow/synth.sh` on a copy |
| staging memory out of context, `57e74a7` | 87,734 | 18,432 | 12,516 | 0 | `flow/ooc/staging.sh` |
| one bank alone, `686191e` | 749 | 0 | 795 | 4 | yosys, `synth_ecp5 -nowidelut` |
| one bank alone, `57e74a7` | 5,018 | 1,152 | 470 | 0 | same |
| one bank alone, one output register for each half | 422 | 0 | 326 | 6 | same |

Flattened with the rest of the design, the data memories still reach EBR
and only the 32 check memories fall into LUT RAM. With the hierarchy kept,
as out of context, all 64 do. The packed whole design fills 92% of the LUT
cells against 71% at `f6fe9ef`, on a design that did not route at 71%. The
out-of-context run stops in `flow/floorplan/staging_banks.py` ("0 staging
EBR found"), and by reading `make pnr` would stop there with 64 of 96 (not
run).

The fix, one register for each half's data and check outputs as the bank of
`686191e` had, was tried on a copy only. That copy packs into 54,243 LUT
cells (64%) with 176 EBR, and its crossbar and banks take 14,149 LUT4 by
unit against 19,602 at `f6fe9ef` and 33,134 at `57e74a7`.

`flow/ooc/staging.sh` still listed the two deleted modules, and its check
still asked for two PDPW16KD halves a bank and 64 EBR. Both now follow the
six-block bank, so the check fails on this fault and no longer on the file
list.

## Stale benches

`tests/unit/staging` and `tests/unit/secded` still compile
`staging_syndrome.sv` and `staging_correction.sv` and drive `rmw_error`, so
both fail to build and `make test` fails. Planted-bug row 3 has the staging
bench as its check, so it is reported caught without its fault being seen,
since `scripts/mutants.py` does not first run a check on the unplanted tree.
A bench of the bank alone, `tests/unit/staging_bytes`, was written for this
review. A copy whose gap-2 forwarding takes `check4` fails 6 of its 10 cases.

## Check bit flips

A check bit flipped after a write's check bits landed is overwritten, not
kept, when the next write of the word is a full write or forwards the older
write's check bits (gaps 1 to 3). The word stays a valid code word, but the
flip is never counted, against the chapter's statement. The bench's case for
it is a listed miss.

    MISS check bit flips stay until the egress read: flip under a forwarded write: syndrome 00, expected 04
    MISS check bit flips stay until the egress read: flip under a full write: syndrome 00, expected 40

## Runs

| Run | Result |
|---|---|
| `tests/unit/staging_bytes` | 9 of 10 pass, the listed miss fails |
| `tests/unit/run_all.sh` | 14 benches, 1 listed miss, 2 failed: secded and staging fail to build, the other 11 pass |
| `scripts/mutants.py run 3` | "row 3 caught (exit 1)", from the failed build |
| `flow/ooc/staging.sh`, seed 1 | synthesis without EBR, nextpnr stops in the floorplan script, check fails |
| `flow/synth.sh`, `flow/pnr.sh pack` | 144 EBR, pack passes at 92% of the LUT cells |
| six top-level cases at their CI arguments | 5 pass, bases_before_grant is its listed miss at 5,616 ns |
| `flow/lint.sh` | clean |

Not run: the full top-level list, place and route of the whole design, and
the model checks. An aborted half is swept without waiting for
`settled` (`batch_control`), so a batch that is followed, aborted by a tx
reset and then dropped with writes still in the crossbar could have them
land during its sweep. That path was read, not run, and it is older than
this change.
