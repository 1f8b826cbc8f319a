# Pin and bank plan

`scripts/pin_plan.py` writes `doc/pins.rst` from the LPF, `c2r_top` and the
Trellis database, and with `--check` compares it with a fresh copy and with
the pin table of the interface specification (`652d659`):

    pin plan: 41 port bits in 5 banks, doc/pins.rst up to date

It failed as it should on a line added to `doc/pins.rst` (`differs from what
scripts/pin_plan.py writes`), on ball R3 changed to R4 in the interface table
(`rx_data_p[15] / rx_data_n[15]: interface table ... plan ...`), and on the
LPF locating `tx_data_p[9]` on its complement P22 (`P22 is not the true ball
of a pair`). `make pins` does not run it yet.
