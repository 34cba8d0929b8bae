# Least number of spare groups that cover the logic of a placed DEF

LEAST_COVER := $(BUILD)/least_cover
LEAST_COVER_PYTHON := $(LEAST_COVER)/venv/bin/python
LEAST_COVER_REACH ?= 150
LEAST_COVER_STEP ?= 20
LEAST_COVER_TIME ?= 1500
LEAST_COVER_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(LIBS)/sky130_sram_macros/lef/$(sram).lef)

.PHONY: least-cover least-cover-env row-cover
least-cover-env: $(LEAST_COVER)/venv/ready

$(LEAST_COVER)/venv/ready:
	python3 -m venv $(LEAST_COVER)/venv
	$(LEAST_COVER)/venv/bin/pip install --quiet ortools==9.15.6755 numpy
	touch $@

# A bound instead of a proven optimum fails, unless LEAST_COVER_OPTIONS holds --allow-bound.
least-cover: $(LEAST_COVER)/venv/ready
	@test -n "$(DEF)" || { echo "least-cover needs DEF=placed.def"; exit 1; }
	$(LEAST_COVER_PYTHON) flow/scripts/least_spare_cover.py $(DEF) \
	  $(foreach lef,$(LEAST_COVER_LEFS),--lef $(lef)) \
	  --reach $(LEAST_COVER_REACH) --step $(LEAST_COVER_STEP) --time-limit $(LEAST_COVER_TIME) \
	  $(LEAST_COVER_OPTIONS) 2>&1 | tee $(LEAST_COVER)/$(basename $(notdir $(DEF)))_$(LEAST_COVER_REACH)um.log

# The spare script's own cover of the rows against the solver's best cover of the same problem
ROW_COVER_TIME ?= 120
row-cover: $(LEAST_COVER)/venv/ready $(BUILD)/flow/place.odb
	$(LEAST_COVER_PYTHON) flow/scripts/row_cover_solve.py $(RESULTS)/spare_cover.txt $(RESULTS)/spare_cover_chosen.txt \
	  --time-limit $(ROW_COVER_TIME) --threads 8 2>&1 | tee $(LEAST_COVER)/row_cover.log
