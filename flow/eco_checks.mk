# INPUTS
# ECO_DB is the layout that is measured, and the ECO's result for eco-moves,
# which compares it with ECO_START_DB. The clock tree figures read the
# sign-off's parasitics and workload power of the base layout.
ECO_DB ?= $(BUILD)/final/$(DESIGN).odb
ECO_START_DB ?= $(BUILD)/final/$(DESIGN).odb
ECO_CHECKS ?= $(CHECKS)/eco
CLOCK_SPEF_SLOW ?= $(BUILD)/signoff/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_TYP ?= $(BUILD)/signoff/parasitics/typ_1p20V_25C.spef
CLOCK_SPEF_FAST ?= $(BUILD)/signoff/parasitics/fast_1p32V_m40C.spef
POWER_TABLE ?= $(BUILD)/signoff/power/instances.tsv
CHECK_THREADS ?= 4

# LIMITS
ROOM_MARGIN ?= 2
CHANNEL_DENSITY_LIMIT ?= 65
MAX_MOVED ?= 400
MAX_DISPLACEMENT ?= 15

ECO_TARGETS = clock-tree eco-room eco-moves
.PHONY: eco-checks eco-checks-selftest $(ECO_TARGETS)
eco-checks: $(ECO_TARGETS)
eco-checks eco-checks-selftest $(ECO_TARGETS): THREADS = $(CHECK_THREADS)

# eco_need NAME,FILE
eco_need = @test -f "$(2)" || { echo "$(1): no file $(2)"; exit 1; }

# eco_check LABEL,LOG,COMMAND: shows the result lines and keeps the status
eco_check = $(3) > $(2) 2>&1; status=$$?; grep "^$(1):" $(2) || tail -5 $(2); exit $$status

# CLOCK TREE
# One session per corner, one after the other, to keep to CHECK_THREADS.
clock_tree_corner = CORNER=$(1) ODB_FILE=$(ECO_DB) SPEF_FILE=$(2) POWER_TABLE=$(POWER_TABLE) \
    $(call eco_check,clock tree,$(ECO_CHECKS)/clock_tree_$(1).log,$(call layout_script,scripts/clock_tree.tcl))

clock-tree:
	$(call eco_need,clock-tree,$(ECO_DB))
	@mkdir -p $(ECO_CHECKS)
	$(call clock_tree_corner,slow,$(CLOCK_SPEF_SLOW))
	$(call clock_tree_corner,typ,$(CLOCK_SPEF_TYP))
	$(call clock_tree_corner,fast,$(CLOCK_SPEF_FAST))

# ROOM FOR THE ECOS
eco-room:
	$(call eco_need,eco-room,$(ECO_DB))
	@mkdir -p $(ECO_CHECKS)
	ODB_FILE=$(ECO_DB) ROOM_MARGIN=$(ROOM_MARGIN) CHANNEL_DENSITY_LIMIT=$(CHANNEL_DENSITY_LIMIT) \
	    $(call eco_check,eco room,$(ECO_CHECKS)/eco_room.log,$(call layout_script,scripts/eco_room.tcl))

# MOVES BY AN ECO
# The start layout is written out as a table first, and the ECO's layout
# is compared with it in a second session.
ECO_START_TABLE = $(ECO_CHECKS)/eco_moves_start.txt

eco-moves:
	$(call eco_need,eco-moves,$(ECO_START_DB))
	$(call eco_need,eco-moves,$(ECO_DB))
	@mkdir -p $(ECO_CHECKS)
	ODB_FILE=$(ECO_START_DB) TABLE_FILE=$(ECO_START_TABLE) START_TABLE= \
	    $(call eco_check,eco moves,$(ECO_CHECKS)/eco_moves_start.log,$(call layout_script,scripts/eco_moves.tcl))
	ODB_FILE=$(ECO_DB) START_TABLE=$(ECO_START_TABLE) MAX_MOVED=$(MAX_MOVED) MAX_DISPLACEMENT=$(MAX_DISPLACEMENT) \
	    $(call eco_check,eco moves,$(ECO_CHECKS)/eco_moves.log,$(call layout_script,scripts/eco_moves.tcl))

# SELF-TEST
# Each check runs on broken copies of ECO_DB and must fail for the reason
# that was broken. The sub-make reads the same makefiles as this one.
ECO_SELFTEST = $(ECO_CHECKS)/selftest
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# eco_break NAME,SCRIPT,CASE: writes the broken copy NAME.odb
eco_break = BREAK=$(3) ODB_FILE=$(ECO_DB) BROKEN_FILE=$(ECO_SELFTEST)/$(1).odb \
    $(call layout_script,$(2)) > $(ECO_SELFTEST)/break_$(1).log 2>&1 \
    || { tail -5 $(ECO_SELFTEST)/break_$(1).log; exit 1; }

# eco_must_fail NAME,REASON,MAKE ARGUMENTS
define eco_must_fail
	@if $(ECO_MAKE) $(3) ECO_CHECKS=$(ECO_SELFTEST)/$(1) > $(ECO_SELFTEST)/$(1).log 2>&1; then \
	    echo "selftest $(1): passed a broken input"; exit 1; fi
	@grep -q "$(2)" $(ECO_SELFTEST)/$(1).log \
	    || { echo "selftest $(1): failed, but not with '$(2)'"; tail -5 $(ECO_SELFTEST)/$(1).log; exit 1; }
	@grep -h "$(2)" $(ECO_SELFTEST)/$(1).log | head -2
	@echo "selftest $(1): fails on a broken input, as it should"
	@rm -f $(ECO_SELFTEST)/$(1).odb
endef

ECO_SELFTESTS = $(addprefix selftest-,$(ECO_TARGETS))
.PHONY: $(ECO_SELFTESTS)
eco-checks-selftest: $(ECO_SELFTESTS)
$(ECO_SELFTESTS): THREADS = $(CHECK_THREADS)

selftest-clock-tree:
	$(call eco_need,$@,$(ECO_DB))
	@mkdir -p $(ECO_SELFTEST)
	$(call eco_break,unclocked,scripts/clock_tree_break.tcl,unclocked)
	$(call eco_must_fail,unclocked,FAIL 1 registers on no clock network,clock-tree ECO_DB=$(ECO_SELFTEST)/unclocked.odb)
	$(call eco_break,unextracted,scripts/clock_tree_break.tcl,unextracted)
	$(call eco_must_fail,unextracted,clock nets without parasitics,clock-tree ECO_DB=$(ECO_SELFTEST)/unextracted.odb)
	$(call eco_must_fail,power,clock tree: no file,clock-tree POWER_TABLE=$(ECO_SELFTEST)/missing.tsv)

selftest-eco-room:
	$(call eco_need,$@,$(ECO_DB))
	@mkdir -p $(ECO_SELFTEST)
	$(call eco_break,channel,scripts/eco_room_break.tcl,channel)
	$(call eco_must_fail,channel,FAIL sort channel density,eco-room ECO_DB=$(ECO_SELFTEST)/channel.odb)
	$(call eco_break,full,scripts/eco_room_break.tcl,full)
	$(call eco_must_fail,full,FAIL ECO 2 has less free area,eco-room ECO_DB=$(ECO_SELFTEST)/full.odb)
	$(call eco_break,fragments,scripts/eco_room_break.tcl,fragments)
	$(call eco_must_fail,fragments,FAIL ECO 2 has whole gaps for,eco-room ECO_DB=$(ECO_SELFTEST)/fragments.odb)

# eco_move_case CASE,REASON
define eco_move_case
	$(call eco_break,$(1),scripts/eco_moves_break.tcl,$(1))
	$(call eco_must_fail,$(1),$(2),eco-moves ECO_START_DB=$(ECO_DB) ECO_DB=$(ECO_SELFTEST)/$(1).odb)
endef

# The unchanged layout must pass against itself before the broken copies.
selftest-eco-moves:
	$(call eco_need,$@,$(ECO_DB))
	@mkdir -p $(ECO_SELFTEST)
	@$(ECO_MAKE) eco-moves ECO_START_DB=$(ECO_DB) ECO_CHECKS=$(ECO_SELFTEST)/unchanged \
	    > $(ECO_SELFTEST)/unchanged.log 2>&1 || { tail -8 $(ECO_SELFTEST)/unchanged.log; exit 1; }
	@grep -h "^eco moves: cells" $(ECO_SELFTEST)/unchanged.log
	@echo "selftest unchanged: passes on the unchanged layout, as it should"
	$(call eco_move_case,far,FAIL 1 moved further than)
	$(call eco_move_case,many,FAIL 401 cells moved)
	$(call eco_move_case,macro,FAIL 1 macros changed)
	$(call eco_move_case,clock,FAIL 1 clock cells changed)
	$(call eco_move_case,sinks,sinks lost)
	$(call eco_move_case,pin,FAIL 1 pins changed)
