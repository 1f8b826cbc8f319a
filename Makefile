SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SEED ?= 2
REGIONS ?= 0

.PHONY: test lint pytest pins equiv unit top synth edges pack mutants model ooc pnr seeds rate fullrate latency coverage gate fourstate release clean

test: lint pytest pins equiv unit top synth edges pack mutants

lint:
	flow/lint.sh

# rewritten expressions proved equal to the ones they replace
equiv:
	for proof in formal/equiv/*.ys; do yosys -q -s $$proof || exit 1; done

pytest:
	$(PYTHON) -m pytest -q model/tests

pins:
	$(PYTHON) scripts/check_pinout.py
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/pin_plan.py --check

unit:
	tests/unit/run_all.sh

top:
	tests/top/run_cases.sh

synth:
	scripts/cached build/synth/stamp build/synth/c2r_top.json rtl flow/synth.sh flow/primitives.sv -- flow/synth.sh

# nextpnr does not time the 300 MHz edge clocks, so the netlist must show that they reach no fabric cell
edges: synth
	$(PYTHON) flow/check_edge_clocks.py build/synth/c2r_top.json

pack: synth
	flow/pnr.sh pack

mutants:
	$(PYTHON) scripts/mutants.py run

model:
	formal/run_models.sh

ooc:
	flow/ooc/cursor.sh
	flow/ooc/cursor_netlist.sh
	flow/ooc/staging.sh
	flow/ooc/front.sh
	flow/ooc/link.sh
	flow/ooc/egress.sh
	flow/ooc/row_copies.sh

pnr: synth
	C2R_REGIONS=$(REGIONS) flow/pnr.sh $(SEED)

seeds: synth
	C2R_REGIONS=$(REGIONS) flow/seeds.sh

rate:
	$(PYTHON) model/rate.py

fullrate:
	tests/fullrate/run.sh

latency:
	tests/top/latency.sh

coverage:
	tests/top/coverage.sh

gate: synth
	tests/gate/run.sh

fourstate: synth
	tests/gate/fourstate.sh

# every full-size check, each one run even when another fails
release:
	tests/release/run.sh

clean:
	rm -rf build/*
