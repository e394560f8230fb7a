# CI gates of release 3.0's partition and release 4.0's top

# release 3.0 partition through placement
.PHONY: rev3-sector-place
rev3-sector-place: $(REV3_STAMP)
	$(REV3_FLOW) sector-place sector-timing

# Constraints of every mode: the partition on its placed netlist, the top on
# its synthesized netlist with the partition's delivered views. Named as
# SECTOR_VIEWS, those views would be remade by the flow's own view rule from
# the route before spares, and -o keeps them as they are.
.PHONY: rev3-constraints-check
rev3-constraints-check: $(REV3_STAMP) $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib
	$(REV3_FLOW) SECTOR_VIEWS=$(REV3_SECTOR_VIEWS) -o $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib constraints-check

# one SDC on the placed partition of the build folder's release
CONSTRAINTS_CASE ?= tests/cases/rev3_constraints_bad/mor_sector.func.sdc

.PHONY: constraints-case
constraints-case: $(SECTOR_PLACED_NETLIST)
	mkdir -p $(BUILD)/checks
	$(call check_sdc,mor_sector,$(SECTOR_PLACED_NETLIST),$(CONSTRAINTS_CASE),constraints_case,$(SLOW_LIB))

# The case adds one exception on registers that release 1.0's partition
# holds and release 3.0's synthesis removes. It must pass on release 1.0 and
# fail on release 3.0.
.PHONY: rev3-constraints-check-bad
rev3-constraints-check-bad: $(REV3_STAMP)
	rm -f $(BUILD)/checks/constraints_case.txt $(REV3)/checks/constraints_case.txt
	$(MAKE) --no-print-directory constraints-case
	grep "^pass" $(BUILD)/checks/constraints_case.txt
	! $(REV3_FLOW) constraints-case
	grep "^FAIL" $(REV3)/checks/constraints_case.txt
	grep "^FAIL" $(REV3)/checks/constraints_case.txt | grep -qF "line 6, instance 'c1_words\[40\]*' not found"
	@echo "rev3-constraints-check-bad: the check passed on release 1.0 and failed on release 3.0, as it must"

# Floorplan and scan targets of the placed partition. Release 3.0 is placed
# in release 1.0's outline, and its starting utilization is an open item.
REV3_OPEN_UTILIZATION := --open-utilization rev3-start-utilization

.PHONY: rev3-floorplan-check rev3-floorplan-check-bad
rev3-floorplan-check: $(REV3_STAMP)
	$(REV3_FLOW) FLOORPLAN_OPTIONS="$(REV3_OPEN_UTILIZATION)" floorplan-check

# The case's utilization is not the open item's figure and must still fail.
rev3-floorplan-check-bad:
	mkdir -p $(BUILD)/checks
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk $(CELL_LEFS) $(REV3_OPEN_UTILIZATION) \
	  --netlist tests/cases/floorplan_bad/small.v --def tests/cases/floorplan_bad/small.def > $(BUILD)/checks/floorplan_open_bad.txt
	grep -q "^FAIL  starting utilization 17.6% .* within 1.5 points of 48%$$" $(BUILD)/checks/floorplan_open_bad.txt
	@echo "rev3-floorplan-check-bad: the check failed on the bad case's utilization, as it must"

# equivalence of the placed partition to release 3.0's RTL
.PHONY: rev3-sector-equiv
rev3-sector-equiv: $(REV3_STAMP)
	$(REV3_FLOW) sector-equiv

# Release 1.0's placed partition against release 3.0's RTL must be proved
# different. Without -o, release 1.0's netlists would be synthesized again
# from the newer RTL.
REV3_EQUIV_BAD := $(BUILD)/checks/rev3_equiv_bad

.PHONY: rev3-sector-equiv-bad
rev3-sector-equiv-bad: $(REV3_STAMP) $(SECTOR_PLACED_NETLIST)
	rm -rf $(REV3_EQUIV_BAD)
	! $(MAKE) --no-print-directory SECTOR_RTL="$(REV3_SECTOR_RTL)" SECTOR_EQUIV=$(REV3_EQUIV_BAD) \
	  -o $(SECTOR_NETLIST) -o $(SECTOR_PLACED_NETLIST) sector-equiv
	grep "Found difference for PO" $(REV3_EQUIV_BAD)/eqcheck.out
	grep -q "Verdict: NOT-EQUIVALENT (exit 1): .*a trace differs whatever the designs power up in" $(REV3_EQUIV_BAD)/eqcheck.out
	@echo "rev3-sector-equiv-bad: the proof found release 1.0 and release 3.0 different, as it must"

# Release 4.0's top placed in its outline from release 3.0's synthesized
# top. Its rules take that netlist as a product of release 3.0's routed top,
# which -o holds as it is, to keep CI from laying that top out.
.PHONY: rev4-top-place
rev4-top-place: $(REV3_STAMP) $(REV3_SECTOR_VIEWS)/mor_sector_slow.lib
	$(REV3_FLOW) top-synth
	$(MAKE) --no-print-directory -o $(REV3_BASE_TOP)/6_final.def rev4-place
