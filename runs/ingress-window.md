# Ingress window of 16 units, tried and not taken

The rate model as built (`runs/ratemodel.md`) puts all 314 of its workloads
below 1.0 GB/s behind the assumed 1.3 us host, because a credit unit is
outstanding for about 200 core cycles once frames reach the parser only after
their CRC word, and 8 units then carry at most 0.64 batch words a cycle
against the 0.667 that 1.0 GB/s needs. The window was raised from 8 to 16
units in a scratch tree of main at `9616864` (`INGRESS_WINDOW_UNITS` in
`c2r_pkg.sv`, the model's `WINDOW_UNITS`), with nothing else changed. The
ingress FIFO holds 512 pairs, so 256 pairs and three markers fit.

    python3 model/rate.py rates --jobs 3
    tests/unit/run_all.sh
    JOBS=4 tests/top/run_cases.sh

| Check | Window 8 | Window 16 |
|---|---|---|
| rate model, 1.3 us host, workloads with a miss | 314 of 314 | 48 of 314 |
| rate model, testbench host, workloads with a miss | 38 | 38 |
| `tests/unit/credit` | 12 pass | 9 pass, 3 fail |
| `malformed_each +seed=5`, first block (ns) | 1,982 | 2,663 |
| `malformed_each +seed=1`, first block (ns) | 1,982 | 2,509 |
| other CI cases | pass | pass |

The three credit bench failures expect grants computed with 8 units (for
example "grant 19 after three units read, expected 11"), so they follow the
bench, not the design. The `malformed_each` misses do not. Its last batch
reaches an idle card, and with the wider window the host holds credit for
more of it before the card reads its header. Words of a batch whose header
is unread are priced at one cycle each, and the fallback grant of an empty
FIFO follows only the queued work, so more of the batch arrives before any of
its work is known, and more of that work falls after its last input word.
This is the path of design review row 56 made longer; it was reasoned from
the work gate's rules and the case's timeline, not traced with a probe.

The change was not taken. The window must grow for the rate behind the
assumed host, and the work gate must then bound what an unread header may
bring in, which is a new gate rule and needs its own review. Both stay open
(README, known issues).
