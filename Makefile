SHELL = /bin/bash
.DEFAULT_GOAL = help

include mk/flow.mk
-include flow/hyvinkaa_l1c/top.mk

SIGNOFF = signoff run
LEVELS = l1c_bank hyvinkaa_l1c

.PHONY: help ci bench mutants early model signoff clean

help:
	@echo "make ci        checks that run on every landing (README, Testing)"
	@echo "make bench     testbench runs of the top through signoff"
	@echo "make model     protocol models (rumur)"
	@echo "make signoff   every level from RTL to GDS, then signoff and the own scripts"

# function checks at both levels, with mutants
bench:
	$(SIGNOFF) signoff/hyvinkaa_l1c.toml --only lock,design,bench --out build/signoff/hyvinkaa_l1c.bench

mutants:
	$(SIGNOFF) signoff/hyvinkaa_l1c.toml --only lock,design,bench,mutants --out build/signoff/hyvinkaa_l1c.function
	$(SIGNOFF) signoff/l1c_bank.toml --only lock,design,bench,mutants --out build/signoff/l1c_bank.function

model:
	$(MAKE) -C model

clean:
	rm -rf build/l1c_bank build/hyvinkaa_l1c build/signoff
