# SYNTHESIS
SYNTH_DIR := $(BUILD)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/dhulera_dpd_func.sdc
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equivalence size-sweep synth-inputs

synth: $(SYNTH_NETLIST)

# A stamp holds the hashes of the inputs and is rewritten only when one of them changes, so file dates alone never start a run.
define synth-stamp
@mkdir -p $(@D)
@{ gatesyn --version && sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: synth-inputs
	$(call synth-stamp,$(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC) $(SYNTH_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/reports/summary.txt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its working folder, so it runs in the real folder with its inputs in in/.
equivalence: $(SYNTH_NETLIST)
	@set -e; \
	work=$$(cd $(SYNTH_DIR) && pwd -P)/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(SYNTH_NETLIST) $$work/in/$(TOP).v; \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages; \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -o $$work/in/reference.v \
	  --findings $$work/in/reference.findings $(SYNTH_RTL) > $$work/reference.log 2>&1 \
	  || { tail -20 $$work/reference.log; exit 1; }; \
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck/$(TOP).yaml > $$work/job.yaml; \
	start=$$(date +%s); \
	status=0; (cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h 'Verdict' $$work/eqcheck.log | cut -c1-300 || true; \
	test $$status -eq 0

# SIZE SWEEP
SIZE_DIR := $(BUILD)/flow/size
SIZE_WIDTHS := 6 7 8 9 10
SIZE_PKG := rtl/dpd_pkg.sv

size-sweep: $(foreach width,$(SIZE_WIDTHS),$(SIZE_DIR)/width$(width)/$(TOP).v)
	@printf '%-13s %11s %10s %10s %13s\n' ERROR_WIDTH logic_cells flip_flops tie_cells cell_area_um2 > $(SIZE_DIR)/sweep.txt
	@for width in $(SIZE_WIDTHS); do \
	  awk -v width=$$width '{value[$$1] = $$2} END {printf "%-13s %11s %10s %10s %13s\n", width, value["logic_cells"], value["flip_flops"], value["tie_cells"], value["cell_area_um2"]}' \
	    $(SIZE_DIR)/width$$width/reports/summary.txt >> $(SIZE_DIR)/sweep.txt; \
	done
	@cat $(SIZE_DIR)/sweep.txt

$(SIZE_DIR)/width%/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/\(ERROR_WIDTH *= *\)[0-9][0-9]*/\1$*/' $(SIZE_PKG) > $(@D)/dpd_pkg.sv
	@test "$$(grep -c 'ERROR_WIDTH *= *$*;' $(@D)/dpd_pkg.sv)" = 1 \
	  || { echo "size-sweep: no single ERROR_WIDTH setting in $(SIZE_PKG)"; exit 1; }
	gatesyn tools/synth.tcl $(@D) $(TOP) $(SYNTH_SDC) $(patsubst $(SIZE_PKG),$(@D)/dpd_pkg.sv,$(SYNTH_RTL)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
