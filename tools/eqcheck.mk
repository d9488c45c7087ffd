EQCHECK_DIR ?= $(LEVEL_BUILD)/eqcheck
EQCHECK_DB ?= $(FLOW_WORK)/results/asap7/$(LEVEL)/base/3_3_place_gp.odb
EQCHECK_HINTS ?= $(LEVEL_BUILD)/synth/stages
EQCHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACROS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
EQCHECK_LIBS ?= $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))) \
                $(foreach macro,$(EQCHECK_MACROS),$(EQCHECK_LIB_DIR)/$(macro).lib)
EQCHECK_REF_FLAGS ?= $(if $(CHANNELS),-G CHANNELS=$(CHANNELS)) $(addprefix -D ,$(RTL_DEFINES))
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LAYPNR ?= laypnr
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_quote = $(subst $(eqcheck_space),$(eqcheck_comma) ,$(foreach item,$(1),'$(item)'))

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder behind build/ with its inputs in in/.
.PHONY: eqcheck
eqcheck:
	@test -f $(EQCHECK_DB) || { echo "eqcheck: no placed database at $(EQCHECK_DB)"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in $(EQCHECK_DIR)/out
	EQCHECK_DB=$(EQCHECK_DB) EQCHECK_NETLIST=$(EQCHECK_DIR)/in/net.v \
	  $(LAYPNR) -no_splash -exit tools/eqcheck.tcl > $(EQCHECK_DIR)/out/netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/out/netlist.log; exit 1; }
	$(GATESYN) ref --top $(LEVEL) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/out/findings.txt $(EQCHECK_REF_FLAGS) -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/out/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/out/ref.log; exit 1; }
	@if [ -d $(EQCHECK_HINTS) ]; then hints="'$$(realpath $(EQCHECK_HINTS))'"; \
	  else hints=""; echo "eqcheck: no synthesis stages at $(EQCHECK_HINTS), so the search runs without hints"; fi; \
	  sed -e "s|@TOP@|$(LEVEL)|" -e "s|@LIBERTY@|$(call eqcheck_quote,$(EQCHECK_LIBS))|" -e "s|@HINTS@|$$hints|" tools/eqcheck.yaml \
	  > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && { $(EQCHECK) --config job.yaml > out/eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" out/eqcheck.out || tail -20 out/eqcheck.out; exit $$status; }

# the same proof on the final netlist, run with the sign-off
.PHONY: eqcheck-final
eqcheck-final:
	$(MAKE) --no-print-directory eqcheck EQCHECK_DB=$(FINAL_DB) EQCHECK_DIR=$(LEVEL_BUILD)/eqcheck_final
