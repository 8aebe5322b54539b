# IDLE POWER AND LOOP LATENCY
# Both simulate the workload on the routed netlists as they stand and never
# rebuild them, so run make final-lane final-top first.

POWER_WORK ?= $(CHECKS)/power
LATENCY_WORK ?= $(CHECKS)/loop_latency
POWER_SEED ?= 1
POWER_TIMEOUT ?= 3600

POWER_LANE_NETLIST ?= build/skew_lane/final.v
POWER_TOP_NETLIST ?= $(CHECK_TOP)/final.v
POWER_LANE_SPEF ?= build/skew_lane/orfs/results/asap7/skew_lane/base/6_final.spef
POWER_TOP_SPEF ?= $(CHECK_TOP)/final.spef
POWER_NETLISTS = $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST)

# The cell models are RVT only, so the simulated copies have their LVT and
# SLVT cells renamed to the RVT twins. Power is read on the netlists as routed.
# The bench includes its headers by their path from the project's root, so
# a copied bench would read the project's own headers. Its copy in FOLDER
# reads the headers beside it.
# $(call gate_netlists,FOLDER,EXTRA_BENCH_FILES)
define gate_netlists
	@for file in $(POWER_NETLISTS); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	rm -rf $(1) && mkdir -p $(1)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(POWER_TOP_NETLIST) > $(1)/skew_tracker_final.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(POWER_LANE_NETLIST) > $(1)/skew_lane_final.v
	sed 's|`include "tb/|`include "$(CHECK_BENCH)/|' $(CHECK_BENCH)/skew_tracker_tb.sv > $(1)/skew_tracker_tb.sv
	{ echo $(1)/skew_tracker_final.v; echo $(1)/skew_lane_final.v; cat $(CHECK_MODELS); \
	  echo $(1)/skew_tracker_tb.sv $(2) | tr ' ' '\n'; } > $(1)/gate.f
endef

# $(call gate_run,FOLDER,LOG,OPTIONS)
gate_run = timeout $(POWER_TIMEOUT) $(call simulate,$(1)/gate.f,skew_tracker_tb,$(POWER_SEED)) \
  $(SIM_CHECK_OPTIONS) $(call sim_gate_start,$(POWER_SEED)) $(call sim_libraries,$(CELL_MODELS)) $(3) \
  > $(1)/$(2) 2>&1 || { tail -20 $(1)/$(2); echo "$@: $(1)/$(2) did not pass"; exit 1; }

.PHONY: idle-power loop-latency

# IDLE POWER
# The simulator counts activity from a given time to the end of the run, so
# each window is the run from its start less the run from its end. Every run
# must repeat the first run's window times.
POWER_EDGES := measure_start measure_end idle_start idle_end
POWER_SCOPE := skew_tracker_tb/dut
# Full-load standard-cell power must come in under release 1.1's (R15).
POWER_FULL_LOAD_GOAL_MW := 108.727

# The layout tool replaces the simulated activity of clk_half and clk_quarter
# with 1.5 times their rate, so the open timer reads the windows. Each window
# takes about 18 minutes in a session of its own, and the two run side by side.
POWER_TIMER ?= sta -no_init -no_splash -threads 2 -exit
POWER_REPORTS = $(foreach window,measure idle,--report $(POWER_WORK)/$(window).rpt)

# $(call power_session,WINDOW) starts the window's session in the background,
# after the shell has read windows.sh.
power_session = POWER_SOURCE="workload run of the testbench on these netlists (seed $(POWER_SEED)), \
  measurement window $$measure_start_ps to $$measure_end_ps ps, idle window $$idle_start_ps to $$idle_end_ps ps" \
  POWER_WINDOWS="$(1) $(POWER_WORK)/$(1).saif" POWER_SCOPE=$(POWER_SCOPE) \
  POWER_CORNER=typical POWER_LIBS='$(TYPICAL_CELL_LIBS) $(SRAM_LIBS)' \
  POWER_NETLISTS='$(POWER_NETLISTS)' TOP_SPEF=$(POWER_TOP_SPEF) \
  LANE_SPEFS='$(foreach lane,0 1 2 3 4 5 6 7,$(POWER_LANE_SPEF))' POWER_SDC=constraints/skew_tracker.sdc \
  POWER_REPORT=$(POWER_WORK)/$(1).rpt timeout $(POWER_TIMEOUT) $(POWER_TIMER) scripts/idle_power.tcl \
  > $(POWER_WORK)/$(1).log 2>&1 & pid_$(1)=$$!;

idle-power:
	@for file in $(POWER_TOP_SPEF) $(POWER_LANE_SPEF); do \
	  test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	$(call gate_netlists,$(POWER_WORK),)
	$(call gate_run,$(POWER_WORK),workload.log,+test=workload)
	scripts/idle_power.py figures $(POWER_WORK)/workload.log > $(POWER_WORK)/windows.sh
	@cat $(POWER_WORK)/windows.sh

	. $(abspath $(POWER_WORK))/windows.sh; \
	for edge in $(POWER_EDGES); do \
	  eval from=\$$$${edge}_ps; \
	  $(call gate_run,$(POWER_WORK),$$edge.log,$(call sim_activity,$(POWER_WORK)/$$edge.saif,$(subst /,.,$(POWER_SCOPE)),$$from) +test=workload); \
	  scripts/idle_power.py figures $(POWER_WORK)/$$edge.log --expect $(POWER_WORK)/workload.log > /dev/null || exit 1; \
	done

	. $(abspath $(POWER_WORK))/windows.sh; \
	for window in measure idle; do \
	  eval start=\$$$${window}_start_ps end=\$$$${window}_end_ps; \
	  scripts/idle_power.py window --start $(POWER_WORK)/$${window}_start.saif --end $(POWER_WORK)/$${window}_end.saif \
	    $(addprefix --netlist ,$(POWER_NETLISTS)) --scope $(POWER_SCOPE) --length-ps $$((end - start)) \
	    --out $(POWER_WORK)/$$window.saif || exit 1; \
	done

	. $(abspath $(POWER_WORK))/windows.sh; status=0; \
	$(call power_session,measure) $(call power_session,idle) \
	wait $$pid_measure || { tail -5 $(POWER_WORK)/measure.log; status=1; }; \
	wait $$pid_idle || { tail -5 $(POWER_WORK)/idle.log; status=1; }; \
	exit $$status
	cat $(POWER_WORK)/measure.rpt $(POWER_WORK)/idle.rpt > $(POWER_WORK)/idle_power.rpt
	scripts/idle_power.py judge $(POWER_REPORTS) --below-mw $(POWER_FULL_LOAD_GOAL_MW) > $(POWER_WORK)/judge.txt; status=$$?; \
	  cat $(POWER_WORK)/judge.txt | tee -a $(POWER_WORK)/idle_power.rpt; exit $$status

# A limit of 1%, a power goal of 1 mW and the two windows swapped must all fail.
	if scripts/idle_power.py judge $(POWER_REPORTS) --limit 1; then \
	  echo "idle-power: a limit of 1% passed"; exit 1; fi
	if scripts/idle_power.py judge $(POWER_REPORTS) --below-mw 1; then \
	  echo "idle-power: a power goal of 1 mW passed"; exit 1; fi
	if scripts/idle_power.py judge $(POWER_REPORTS) --full idle --idle measure; then \
	  echo "idle-power: swapped windows passed"; exit 1; fi

# LOOP LATENCY
# The probe is bound into every lane and times each present tone to the
# lane's next interp_valid, counted in the lane's own clk_quarter edges.
LATENCY_TESTS := loop workload

loop-latency:
	$(call gate_netlists,$(LATENCY_WORK),$(CHECK_BENCH)/loop_latency_probe.sv)
	for test in $(LATENCY_TESTS); do \
	  $(call gate_run,$(LATENCY_WORK),$$test.log,+test=$$test); \
	done
	scripts/loop_latency.py $(foreach test,$(LATENCY_TESTS),$(LATENCY_WORK)/$(test).log) \
	  --source "netlists $(POWER_NETLISTS), runs $(LATENCY_TESTS) (seed $(POWER_SEED))" \
	  --report $(LATENCY_WORK)/loop_latency.rpt

# A limit below the measured latency must fail.
	if scripts/loop_latency.py $(foreach test,$(LATENCY_TESTS),$(LATENCY_WORK)/$(test).log) --limit 3; then \
	  echo "loop-latency: a limit of 3 cycles passed"; exit 1; fi

# FEED POINTS
# Every feed point of the top's IR run must sit on an M9 strap of its own net
# inside the die. A copy with one point moved off the die must fail.
.PHONY: feed-points
FEED_POINTS_WORK ?= $(CHECKS)/feed_points
FEED_POINTS_CONFIG ?= signoff/skew_tracker.toml

feed-points: $(CHECK_TOP)/final.def
	scripts/check_feed_points.py $(FEED_POINTS_CONFIG) $<
	mkdir -p $(FEED_POINTS_WORK)
	sed -E '0,/\["M9", 446.08, 212.5\]/s//["M9", 482.08, 212.5]/' $(FEED_POINTS_CONFIG) \
	  > $(FEED_POINTS_WORK)/bad_input.toml
	if scripts/check_feed_points.py $(FEED_POINTS_WORK)/bad_input.toml $<; then \
	  echo "feed-points: a point off the die passed"; exit 1; fi
