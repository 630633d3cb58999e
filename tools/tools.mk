# TOOLS
SYNTH := gatesyn
EQUIV := tools/eqcheck.sh
SIM := tools/sim.sh
PNR := tools/pnr.sh

# SOURCES
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS
# NEAR_BYTES is left to the RTL package unless given on the command line.
NEAR_BYTES ?=
SYNTH_DIR ?= $(GRADE_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mataro_hb.v
SYNTH_HINTS := $(SYNTH_DIR)/hints

# The depth is kept in a file that changes only with it, so that a new depth
# remakes the netlist and the same one does not.
$(SYNTH_DIR)/near_bytes.txt: synth-depth
	@mkdir -p $(@D)
	@echo '$(NEAR_BYTES)' | cmp -s - $@ || echo '$(NEAR_BYTES)' > $@

# The grade's own functional constraints set the clock; SDC is the Makefile's.
$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(SDC) $(RTL_FILES) $(SYNTH_DIR)/near_bytes.txt
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl OUT=$(SYNTH_DIR) SDC=$(SDC) $(if $(NEAR_BYTES),NEAR_BYTES=$(NEAR_BYTES)) $(RTL_FILES) \
	  2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# Proves EQUIV_NETLIST equal to the RTL, guided by the hints of the synthesis
# run. The flow sets EQUIV_NETLIST to its last netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(GRADE_BUILD)/eqcheck

equiv: $(SYNTH_NETLIST)
	NEAR_BYTES=$(NEAR_BYTES) $(EQUIV) $(EQUIV_NETLIST) $(SYNTH_HINTS) $(EQUIV_DIR) $(RTL_FILES)

# NETLIST OF RECORD
# The layouts are built from a committed netlist, so that their base layers stay what they were
# when the RTL changes. This writes the netlist of the RTL now checked out in its place, with the
# commit in its first line in place of the tool's own.
RECORD_NETLIST ?= $(NETLIST)

netlist-of-record: $(SYNTH_NETLIST)
	@test -z "$$(git status --porcelain -- $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SDC))" \
	  || { echo "netlist-of-record: the RTL or synthesis inputs differ from the commit"; exit 1; }
	mkdir -p $(dir $(RECORD_NETLIST))
	{ echo "// Netlist of record: make netlist-of-record$(if $(GRADE_PATH), GRADE=$(GRADE))$(if $(filter-out $(NETLIST),$(RECORD_NETLIST)), RECORD_NETLIST=$(RECORD_NETLIST)) (synthesis by tools/synth.tcl with $(SDC)) of the RTL at commit $$(git rev-parse --short HEAD)"; \
	  sed '1{/^\/\* generated-by: gatesyn /d}' $<; } > $(RECORD_NETLIST)

.PHONY: synth equiv synth-depth netlist-of-record
