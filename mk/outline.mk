# Outline, port placement and supply pins of the final top, for the integration notes
# The target reads the top's database as it stands and rebuilds nothing.

.PHONY: outline

TOP_DB ?= build/zsd_top/10_jogs.odb

outline:
	TOP_DB=$(TOP_DB) $(OPENROAD) scripts/outline.tcl
