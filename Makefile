# ------------------------------------------------------------------------------
# Makefile    centroider build, test and sign-off targets
# ------------------------------------------------------------------------------

PYTHON  ?= python3
CONFIG  := signoff/centroider.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all cases model-check bench mutants coverage early ci signoff clean

all: bench

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) -m model.centroider_model --selftest

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

include flow/flow.mk

clean:
	rm -rf build/signoff build/flow
