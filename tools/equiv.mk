# Equivalence of each level's last netlist with its RTL, included by the Makefile

EQUIV := $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_LIBS = $(SS_LIBS) $(MACRO_LIBS)
EQUIV_EMPTY :=
EQUIV_COMMA := ,
EQUIV_LIST = $(subst $(EQUIV_EMPTY) $(EQUIV_EMPTY),$(EQUIV_COMMA) ,$(strip $(1)))

# $(1) level, $(2) RTL, $(3) black boxes, $(4) clocks
define equivalence
.PHONY: equiv-$(1)
equiv-$(1):
	rm -rf $(EQUIV)/$(1)
	mkdir -p $(EQUIV)/$(1)/in

# Reference without the scan outputs, which the RTL ties low
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(3)) --remove-port scan_out --ignore-assertions \
	  --threads $(EQUIV_THREADS) --findings $(EQUIV)/$(1)/in/ref.findings -o $(EQUIV)/$(1)/in/ref.v $(2)

# Last netlist of the flow: the routed one if it is newer than the placement
	if [ -f $(BUILD)/$(1)/final.v ] && [ $(BUILD)/$(1)/final.v -nt $(call RESULTS,$(1))/3_place.odb ]; then \
	  cp $(BUILD)/$(1)/final.v $(EQUIV)/$(1)/layout.v; \
	else \
	  ODB=$(call RESULTS,$(1))/3_place.odb NETLIST=$(EQUIV)/$(1)/layout.v $(PNR_RUN) -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl; \
	fi
	$(PYTHON) tools/equiv_netlist.py $(EQUIV)/$(1)/layout.v $(EQUIV)/$(1)/in/netlist.v --top $(1) --remove-port scan_out
	cp -r $(BUILD)/$(1)/stages $(EQUIV)/$(1)/in/stages

	sed -e 's|@TOP@|$(1)|' -e 's|@LIBS@|$(call EQUIV_LIST,$(EQUIV_LIBS))|' \
	  -e 's|@CLOCKS@|$(call EQUIV_LIST,$(4))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv_job.yaml > $(EQUIV)/$(1)/job.yaml

# The checker refuses a path through a symbolic link, and build is one
	cd $$$$(realpath $(EQUIV)/$(1)) && /usr/bin/time -f 'elapsed %e s, max rss %M kB' \
	  $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log
endef

$(eval $(call equivalence,eq_partition,$(PARTITION_RTL),,core_clk ring_clk))
$(eval $(call equivalence,rewa_eq,$(TOP_RTL),eq_partition,core_clk ring_clk tck))

.PHONY: equiv
equiv: equiv-eq_partition equiv-rewa_eq
