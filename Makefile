# Jessamine-BPC build: restricted library, bench, flow per level, sign-off
SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp
PYTHON ?= python3

.PHONY: all lib lib-test bench cases ci signoff clean

all: lib

# restricted library
lib: build/lib/.done
build/lib/.done: scripts/restricted_lib.py lib/approved_cells.txt
	$(PYTHON) scripts/restricted_lib.py build/lib
	touch $@

lib-test:
	bash tests/test_lib_census.sh

# testbench on the RTL, outside signoff
bench:
	bash tests/run_bench.sh

# test cases from the reference model
cases:
	$(PYTHON) tests/make_cases.py

-include flow/flow.mk

# continuous integration
ci: lib lib-test
	signoff run signoff/bpc_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function
	$(MAKE) ci-flow

signoff:
	signoff run signoff/bpc_quad.toml --out build/signoff/bpc_quad
	signoff run signoff/bpc_top.toml --out build/signoff/bpc_top

clean:
	rm -rf build/*
