# Release 1.1 ECO tests

ECO_SRC ?= build/eco1/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CONFIG = signoff/gacrux_me_eco1.toml
ECO_OUT ?= build/signoff-eco1-test
ECO_JOBS ?= 2

.PHONY: eco-src eco-model-test eco-bench eco-test

# Patch a fresh copy of the frozen sources and write its cases again
# Fuzz 0 turns a hunk whose context has drifted into a reject, and patch
# fails on any reject.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
		echo "eco-src: applying $$file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(ECO_SRC) -i $(CURDIR)/$$file || { echo "eco-src: $$file does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py tests/cases

# Run the patched model's tests on its own cases
eco-model-test: eco-src
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

# Judge the patched bench, coverage and mutants
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(ECO_JOBS) --out $(ECO_OUT)

eco-test: eco-model-test eco-bench
	@echo "eco-test: model, bench, coverage and mutants passed"
