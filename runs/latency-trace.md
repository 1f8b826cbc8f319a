# bases_before_grant: the 134 ns after the link reset registers

`bases_before_grant` (two dropped batches, then a good one) passed at
1,828 ns at `4554bc2` and at 1,962 ns after the link reset registers. Each
commit of that change was run alone from a `git archive` of its tree:

    JOBS=2 tests/top/run_cases.sh bases_before_grant

| Commit | First block after the last input word (ns) |
|---|---|
| `4554bc2` | 1,828 |
| `39bdf17` (link domain reset registers) | 1,962 |
| `990b1de`, `5943536`, `fd9c7f7`, `12c62a6` | 1,962 |

The step is wholly in `39bdf17`. A probe bound into `c2r_core` (not in the
repository) printed the batch control events, and the testbench's `+trace`
printed the frames on both links.

| Event (ns) | `4554bc2` | `39bdf17` |
|---|---|---|
| card idle frame phase | 2,709.3 | 2,716.0 |
| host frames of batch 2 | 24 words at 134,072, 26 words at 134,312 | 50 words at 134,319 |
| batch 1 dropped | 134,358 | 134,358 |
| ingress FIFO output (`in_valid`) | high from 134,230 without a gap | falls at 134,529, rises at 134,828 |
| batch 2 begin in the core | 134,625 | 134,924 |
| bases valid | 135,628 | 135,926 |
| first block frame | 136,443 | 136,743 |

From its begin on, the core runs batch 2 cycle for cycle the same in both
trees (1,818 ns from begin to the first block frame, every later event moved
by 298.6 ns). The difference lies before the begin. The tx reset register
moves the card's frames by one tx_sclk cycle (6.7 ns), so the host sees the
grant of its fifth unit at a different point of its loop, and its random
frame shortening (`+stall`, 12% by default) draws a different sequence. At
`4554bc2` the host sent batch 2 as frames of 24 and 26 words, and the first
one was already queued behind the tail of dropped batch 1, so the parser
began batch 2 at 134,625 ns, about 126 ns after the batch's last input word.
At `39bdf17` the host sent batch 2 as one frame of 50 words. The ingress FIFO
releases a frame only after its CRC word, so nothing of batch 2 reached the
parser until 134,828 ns and the begin came about 258 ns after the last input
word. The 132 ns between these two offsets is the change in the measured
latency.

So the change is in the testbench host's framing, not in the card. The
latency of a batch depends on how much of it sits in its last frame, since
up to 64 words wait for that frame's CRC word and then cross the ingress
FIFO before the parser sees them. The latency budget must carry that for
every batch.
