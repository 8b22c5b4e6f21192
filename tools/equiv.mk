# Equivalence check

# Wall time for each proof in seconds
EQUIV_BUDGET ?= 3600
# 1 swaps two inputs of one gate in the copy of the layout's netlist, to see the check fail
EQUIV_SWAP ?= 0

.PHONY: equiv

# Prove the final netlist, or the placed one before the final layout exists, equal to the RTL
equiv: | $(LOGS)
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_SWAP=$(EQUIV_SWAP) tools/equiv.sh 2>&1 | tee $(LOGS)/equiv.log
