# INTEGRATION FIGURES
# The integration notes take their pin maps, layers, bumps, clock figures,
# power and drop from the final layouts, the layout checks' logs and a
# sign-off run of each level with its power and drop. They are written again
# after every layout, from the whole sign-off runs that make signoff leaves.
# The top's power check counts the partition copies only at the power of a
# partition run in build/signoff/echo_partition that covered its GDS. The
# top is the ECO'd one that release 1.1 ships, with its own layout checks
# and sign-off run.
INTEGRATION_PARTITION_RUN ?= build/signoff/echo_partition
INTEGRATION_TOP_RUN ?= build/signoff/cascavel_eco
.PHONY: integration-figures
integration-figures:
	python3 scripts/integration_figures.py --flow build/flow --top build/eco/layout --layout-checks build/eco/layout_checks \
	    --power $(INTEGRATION_PARTITION_RUN) $(INTEGRATION_TOP_RUN) --out doc/generated
