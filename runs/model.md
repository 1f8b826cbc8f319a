# Murphi models under make model

Both models were run by `make model` (`formal/run_models.sh`, rumur from
Debian, generated C compiled with `-O2 -mcx16`, five-minute limit per model)
at commit `fc7c61a`, on a machine busy with place and route runs:

    PASS: cursor: 1141247 states, 1669312 rules fired, 29 s wall
    PASS: link: 3440393 states, 17604220 rules fired, 88 s wall
    exit 0 after 151 s

| Model | States | Wall time | Result |
|---|---|---|---|
| link protocol (`formal/link.m`) | 3,440,393 | 88 s | no error, progress property holds |
| cursor pipeline (`formal/cursor.m`) | 1,141,247 | 29 s | no error |

The link model's earlier runs, its cut sizes and the protocol faults it found
are recorded in `runs/model-link.md`. The cursor model's counterexamples,
found by removing one bypass rule at a time from copies of the model, are in
the "Cases found by the model" section of the cursor pipeline chapter. The
runner was seen to fail on a syntax error, on a five-second limit, with rumur
missing from the path and on an output folder it cannot create.
