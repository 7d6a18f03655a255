# Reference model runs
PYTHON ?= python3
CASES = workload legacy slow0p1 fast1p dropout combine spread

.PHONY: cases long-run

cases:
	$(PYTHON) case_writer.py $(CASES)

# Outside CI: about 40 minutes on one core
long-run:
	$(PYTHON) long_run.py
