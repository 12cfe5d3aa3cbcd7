# Abutment timing of iqc_pair

# Inputs, by default the release. Parasitics are a folder of CORNER.spef files
# or one file for every corner.
ABUTMENT_BLOCK_NETLIST ?= $(CHECKS_SIGNOFF)/iqc/layout/final.v
ABUTMENT_BLOCK_SPEF ?= $(CHECKS_SIGNOFF)/iqc/parasitics
ABUTMENT_PAIR_NETLIST ?= $(CHECKS_SIGNOFF)/iqc_pair/layout/final.v
ABUTMENT_PAIR_SPEF ?= $(CHECKS_SIGNOFF)/iqc_pair/parasitics
ABUTMENT_VIEWS ?= $(CHECKS_IQC_VIEWS)
ABUTMENT_MODELS_SDC ?= constraints/iqc_pair_func.sdc
ABUTMENT_FLAT_SDC ?= constraints/iqc_pair_func.sdc constraints/iqc_pair_flat.sdc
ABUTMENT_CORNERS ?= slow typical fast
ABUTMENT_WORK ?= $(CHECKS_WORK)/abutment

.PHONY: check-abutment check-abutment-negative
check-abutment: $(CHECKS_SEQUENTIAL)
	$(CHECKS_ENV) ABUTMENT_BLOCK_NETLIST=$(ABUTMENT_BLOCK_NETLIST) ABUTMENT_BLOCK_SPEF=$(ABUTMENT_BLOCK_SPEF) \
		ABUTMENT_PAIR_NETLIST=$(ABUTMENT_PAIR_NETLIST) ABUTMENT_PAIR_SPEF=$(ABUTMENT_PAIR_SPEF) ABUTMENT_VIEWS=$(ABUTMENT_VIEWS) \
		ABUTMENT_MODELS_SDC='$(ABUTMENT_MODELS_SDC)' ABUTMENT_FLAT_SDC='$(ABUTMENT_FLAT_SDC)' ABUTMENT_CORNERS='$(ABUTMENT_CORNERS)' \
		ABUTMENT_WORK=$(ABUTMENT_WORK) timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -exit scripts/abutment.tcl

# One chained bit given a second cycle against the views, at the slow corner
check-abutment-negative: $(CHECKS_SEQUENTIAL)
	$(call expect_failure,$(CHECKS_MAKE) check-abutment \
		ABUTMENT_MODELS_SDC='constraints/iqc_pair_func.sdc tests/cases/checks/abutment_multicycle.sdc' \
		ABUTMENT_CORNERS=slow ABUTMENT_WORK=$(CHECKS_NEGATIVE)/abutment,slow setup: .* the most \+[0-9.]+ ps at north_obs_valid)
