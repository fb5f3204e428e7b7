# CROSSTALK REVISION: SIGN-OFF, CHECKS, VIEWS AND SELF-TEST
# These rules read the layout that flow/eco4.mk makes, and a change to them
# does not start the rounds again.

# SELF-TEST
# The charge and the coupled pairs must refuse a SPEF without coupling, the
# plan a charge of a net that the net table lacks, and the rounds' table a
# layout that fails hold under the bound or a log without its figures.
ECO4_SELFTEST = $(ECO4_DIR)/selftest
.PHONY: eco4-selftest
eco4-selftest: SELFTEST_DIR = $(ECO4_SELFTEST)
eco4-selftest: $(ECO4_RESULTS)/5_route.odb
	rm -rf $(ECO4_SELFTEST) && mkdir -p $(ECO4_SELFTEST)
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|INDUC|END)/ { cap = 0 } !(cap && NF == 4)' $(ECO4_DIR)/round0/slow.spef \
	    > $(ECO4_SELFTEST)/no_coupling.spef
	$(call expect_check_failure,charge_no_coupling,$(call eco4_charge,$(ECO4_START).odb,$(ECO4_SELFTEST)/no_coupling.spef,$(ECO4_SELFTEST)),holds no coupling capacitance)
	echo net14233 > $(ECO4_SELFTEST)/strengthened.txt
	$(call expect_check_failure,pairs_no_coupling,$(PYTHON) scripts/eco4_pairs.py --spef $(ECO4_SELFTEST)/no_coupling.spef \
	    --changed $(ECO4_SELFTEST)/strengthened.txt --out $(ECO4_SELFTEST)/pairs.tsv,holds no coupling capacitance)
	{ head -1 $(ECO4_DIR)/round1/nets_charges.tsv; printf 'u_state.write_data[1]/D\t-0.5\tdata\tno_such_net\t0.3\n'; } \
	    > $(ECO4_SELFTEST)/charges.tsv
	$(call expect_check_failure,plan_unknown_net,$(PYTHON) scripts/eco4_plan.py --charges $(ECO4_SELFTEST)/charges.tsv \
	    --nets $(ECO4_DIR)/round1/nets.tsv --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --out $(ECO4_SELFTEST)/plan.tsv \
	    --listed $(ECO4_SELFTEST)/listed.tsv,net no_such_net is charged but not in)
	sed 's/, 0 failing$$/, 3 failing/' $(ECO4_DIR)/round0/hold_fast.log > $(ECO4_SELFTEST)/hold_fast.log
	$(call expect_check_failure,rounds_hold,$(PYTHON) scripts/eco4_round_row.py --layout start \
	    --charge-log $(ECO4_DIR)/round1/charge.log --hold-log $(ECO4_SELFTEST)/hold_fast.log \
	    --table $(ECO4_SELFTEST)/rounds.tsv,fails hold under the bound on 0 endpoints at the slow corner and 3)
	grep -v "^crosstalk charge: hold under" $(ECO4_DIR)/round1/charge.log > $(ECO4_SELFTEST)/charge.log
	$(call expect_check_failure,rounds_unparsed,$(PYTHON) scripts/eco4_round_row.py --layout start \
	    --charge-log $(ECO4_SELFTEST)/charge.log --hold-log $(ECO4_DIR)/round0/hold_fast.log \
	    --table $(ECO4_SELFTEST)/rounds.tsv,has no line matching)

# SIGN-OFF AND OWN CHECKS
# The moves against the third revision, the scan shift through the final
# netlist, the four-state simulation of the synthesized netlist that it
# shares with the third revision, the hold buffer area and the write data
# slack
eco4-signoff-run: eco4-layout
	$(SIGNOFF_SERIAL) signoff run signoff/$(DESIGN)_eco4.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/eco4/signoff $(SIGNOFF_ARGS) \
	    > $(BUILD)/eco4/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/eco4/signoff.log; exit $$status

eco4-checks: eco4-layout
	$(MAKE) --no-print-directory eco-moves ECO_START_DB=$(ECO4_START).odb \
	    ECO_DB=$(BUILD)/eco4/final/$(DESIGN).odb ECO_CHECKS=$(BUILD)/eco4/checks/eco
	$(MAKE) --no-print-directory CHECK_BUILD=$(BUILD)/eco4 CHECKS=$(BUILD)/eco4/checks \
	    DESIGN_JSON=$(BUILD)/eco3/src/design.json XPROP_NETLIST=$(BUILD)/eco3/synth/$(DESIGN).v \
	    scan-sim xprop-sim hold-area wd-slack

# HAND-OFF VIEWS AND CROSSTALK BOUND
ECO4_VIEWS = HANDOFF_REVISION=eco4 FINAL_STAGE=$(BUILD)/eco4/final/$(DESIGN) HANDOFF_SYNTH=$(BUILD)/eco3/synth/$(DESIGN).v
handoff-eco4: eco4-layout
	$(MAKE) --no-print-directory handoff $(ECO4_VIEWS)

handoff-signoff-eco4: handoff-eco4
	$(MAKE) --no-print-directory handoff-signoff $(ECO4_VIEWS)

crosstalk-eco4: eco4-layout
	$(MAKE) --no-print-directory crosstalk $(ECO4_VIEWS)
