# Hand-off views, gathered in one folder
# The partition's views are those of release 1.0, and the top's come from the
# ECO's layout. The SPEF files are the final stages' extractions: the rules'
# nominal values for the typical corner and the scaled copies for the slow and
# fast ones. Checksum lists go with them: SHA256SUMS of the files, and
# CONTENT_SUMS without the dates that the GDS and SPEF writers stamp in, so
# that a hand-off can be held against an earlier one.
HANDOFF := $(BUILD)/handoff
spef_corners := typ slow fast
spef_name_typ := final.spef
spef_name_slow := final_slow.spef
spef_name_fast := final_fast.spef

.PHONY: handoff
handoff: $(CARRIER)/views/holbaek_carrier.lef $(CARRIER_VIEWS) $(CARRIER)/final.gds $(CARRIER)/final.v \
    $(ECO)/final.gds $(ECO)/final.v
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/holbaek_carrier $(HANDOFF)/holbaek_sch
	cp $(CARRIER)/views/holbaek_carrier.lef $(CARRIER_VIEWS) $(HANDOFF)/holbaek_carrier/
	cp $(CARRIER)/final.gds $(HANDOFF)/holbaek_carrier/holbaek_carrier.gds
	cp $(CARRIER)/final.v $(HANDOFF)/holbaek_carrier/holbaek_carrier.v
	$(foreach corner,$(spef_corners),cp $(CARRIER)/extracted/$(spef_name_$(corner)) \
	    $(HANDOFF)/holbaek_carrier/holbaek_carrier_$(cell_corner_$(corner)).spef;)
	cp constraints/holbaek_carrier_func.sdc constraints/holbaek_carrier_shift.sdc $(HANDOFF)/holbaek_carrier/
	cp $(ECO)/final.gds $(HANDOFF)/holbaek_sch/holbaek_sch.gds
	cp $(ECO)/final.v $(HANDOFF)/holbaek_sch/holbaek_sch.v
	$(foreach corner,$(spef_corners),cp $(ECO)/extracted/$(spef_name_$(corner)) \
	    $(HANDOFF)/holbaek_sch/holbaek_sch_$(cell_corner_$(corner)).spef;)
	cp constraints/holbaek_sch_func.sdc constraints/holbaek_sch_shift.sdc $(HANDOFF)/holbaek_sch/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS ! -name CONTENT_SUMS | sort | xargs sha256sum > SHA256SUMS
	python3 scripts/view_sums.py $(HANDOFF) > $(HANDOFF)/CONTENT_SUMS
	@cat $(HANDOFF)/CONTENT_SUMS

# The partition's views against those of an earlier hand-off, such as release
# 1.0's (HANDOFF_REFERENCE=FOLDER), dates aside
.PHONY: handoff-compare
handoff-compare:
	@test -n "$(HANDOFF_REFERENCE)" || { echo "HANDOFF_REFERENCE names no earlier hand-off"; exit 1; }
	python3 scripts/view_sums.py $(HANDOFF)/holbaek_carrier --compare $(HANDOFF_REFERENCE)/holbaek_carrier
