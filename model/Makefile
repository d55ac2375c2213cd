# =============================================================================
# Makefile : reference model vectors and self-check
# =============================================================================

PYTHON  ?= python3
CASES   := ../tests/cases
SCRATCH := ../build/model/bad

.PHONY: cases check check-bad

cases:
	$(PYTHON) make_cases.py --out $(CASES)

check:
	$(PYTHON) make_cases.py --check --cases $(CASES)

# Corrupted copy of the cases, which the self-check must reject.
check-bad:
	rm -rf $(SCRATCH)
	mkdir -p $(SCRATCH)
	cp -r $(CASES)/wide $(CASES)/narrow $(SCRATCH)/
	awk 'NR == 101 { $$0 = "7fff7fff" } { print }' $(CASES)/wide/expect.hex > $(SCRATCH)/wide/expect.hex
	! $(PYTHON) make_cases.py --check --cases $(SCRATCH)
