# Spare cells: the layout script, each level's spare list and the spare check

# The global placement of each level sources flow/spares.tcl when the
# release's settings set spare_pitch_um. A release that does names the
# script among its layout inputs (FLOW_RELEASE_INPUTS).

# Spare distances of the plan, from every register to each kind of spare
SPARE_DISTANCE_CARRIER := 400
SPARE_DISTANCE_TOP := 200

# Spare lists of the final layouts, for the hand-off
$(CARRIER)/spares.csv: $(CARRIER)/final.def scripts/spare_list.py scripts/layout_reader.py
	python3 scripts/spare_list.py --def $(CARRIER)/final.def --lef $(CARRIER_LEFS) --csv $@

$(TOP)/spares.csv: $(TOP)/final.def scripts/spare_list.py scripts/layout_reader.py
	python3 scripts/spare_list.py --def $(TOP)/final.def --lef $(CHECKS_LEF) --csv $@

.PHONY: spare-lists check-spares check-spares-carrier check-spares-top check-spares-placed
spare-lists: $(CARRIER)/spares.csv $(TOP)/spares.csv

# Spare checks
# check-spares reads both final layouts. The level targets read whichever
# DEF is named, and check-spares-placed reads the placed layouts.
# The partition's DEF alone needs no view of its own.
CHECK_SPARES = python3 scripts/check_spares.py --limit carrier=$(SPARE_DISTANCE_CARRIER) --limit top=$(SPARE_DISTANCE_TOP)

check-spares:
	$(CHECK_SPARES) --lef $(CHECKS_LEF) --def carrier=$(CARRIER_FINAL_DEF) --def top=$(TOP_FINAL_DEF)

check-spares-carrier:
	$(CHECK_SPARES) --lef $(CARRIER_LEFS) --def carrier=$(CARRIER_FINAL_DEF)

check-spares-top:
	$(CHECK_SPARES) --lef $(CHECKS_LEF) --def top=$(TOP_FINAL_DEF)

check-spares-placed:
	$(CHECK_SPARES) --lef $(CHECKS_LEF) --def carrier=$(CARRIER)/detail_place.def --def top=$(TOP)/detail_place.def
