# Solver environment of the spare cover, which placement needs

LEAST_COVER := $(BUILD)/least_cover
ORTOOLS_VERSION := 9.15.6755
NUMPY_VERSION := 2.4.6
LEAST_COVER_READY := $(LEAST_COVER)/venv/ortools-$(ORTOOLS_VERSION)
export LEAST_COVER_PYTHON := $(abspath $(LEAST_COVER))/venv/bin/python

.PHONY: least-cover least-cover-env
least-cover-env: $(LEAST_COVER_READY)

$(LEAST_COVER_READY):
	rm -rf $(LEAST_COVER)/venv
	python3 -m venv $(LEAST_COVER)/venv
	$(LEAST_COVER)/venv/bin/pip install --quiet ortools==$(ORTOOLS_VERSION) numpy==$(NUMPY_VERSION)
	touch $@

# The placed design's cover problem solved again, to compare with the groups that placement set down
least-cover: $(LEAST_COVER_READY) $(BUILD)/flow/place.odb
	$(LEAST_COVER_PYTHON) flow/scripts/least_spare_cover.py $(RESULTS)/spare_cover.txt \
	  --chosen $(LEAST_COVER)/spare_cover_chosen.txt 2>&1 | tee $(LEAST_COVER)/least_cover.log
	cmp $(LEAST_COVER)/spare_cover_chosen.txt $(RESULTS)/spare_cover_chosen.txt
