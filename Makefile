PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
PLACED_ODB = build/cbf/3_4_detail_place.odb
STITCHED_ODB = build/cbf/3_2_scan_stitch.odb

.PHONY: all ci ci-sign-off ci-synth model model-quick program cases units bench mutants early signoff clean picture picture-units

all: signoff

include flow/flow.mk
include flow/backend.mk
include checks/checks.mk

# reference model and generated sources
program:
	$(PYTHON) model/assemble.py

cases:
	$(PYTHON) tests/gen_cases.py

model:
	$(PYTHON) model/run_checks.py

model-quick:
	$(PYTHON) model/run_checks.py --quick

# unit benches against the model's vectors, and their self-checks on corrupted
# vectors (tests/units)
units:
	$(MAKE) --no-print-directory -C tests/units -j $(JOBS) lane rsqrt cordic alu chase engine selfcheck \
		BUILD=$(abspath build/units)

# sign-off
bench:
	$(SIGNOFF) run signoff/cbf.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/cbf.toml --only mutants -j $(JOBS) --out build/signoff/mutants

early: $(STITCHED_ODB)
	$(SIGNOFF) run signoff/cbf.toml --early $(STITCHED_ODB) -j $(JOBS) --out build/signoff/early

# Every result is rebuilt from the committed files to GDS and the hand-off
# views, then the command and the project's own checks run. A failing check
# does not stop the others.
signoff: views
	$(SIGNOFF) run signoff/cbf.toml -j $(JOBS) --out build/signoff/cbf; \
	status=$$?; \
	$(MAKE) --no-print-directory own-checks own-checks-faults || status=1; \
	exit $$status

# CI stops the flow at the stitched database, placed globally and not yet
# legalized. Synthesis takes one thread, so the sign-off runs go beside it on
# six, and the stitched database's three checks then share the eight.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target JOBS=6 ci-sign-off ci-synth
	$(MAKE) --no-print-directory stitch
	$(MAKE) --no-print-directory -j 3 --output-sync=target JOBS=5 flow-check check-scan-stitched early

ci-sign-off:
	$(MAKE) --no-print-directory model-quick
	$(MAKE) --no-print-directory units
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory mutants

# The flow's makefile builds the netlist and its SDC in one rule with two
# targets, so a parallel make runs Yosys twice. Synthesis is made serially.
ci-synth:
	$(MAKE) --no-print-directory -j 1 synth

clean:
	rm -rf build/cbf build/signoff

# placement picture of the README (written by flow/scripts/picture.tcl)
picture: $(PLACED_ODB)
	PICTURE_DB=$(PLACED_ODB) PICTURE_PNG=build/cbf/placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/scripts/picture.tcl
	convert build/cbf/placed_full.png -resize 600x -colors 16 runs/placed.png

# routed picture coloured by unit (flow/scripts/picture_units_view.tcl gives the colours)
ROUTED_ODB ?= build/cbf/7_6_final.odb

picture-units: $(ROUTED_ODB)
	PICTURE_DB=$(ROUTED_ODB) PICTURE_PNG=build/cbf/units_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/scripts/picture_units.tcl
	convert build/cbf/units_full.png -resize 800x -colors 32 runs/units.png
