# TOOL COMMANDS

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
# Flat timing sessions
FLAT_TIMER ?= $(LAYPNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,FILE_LISTS,SDC,LIBS,MACRO_LIBS,PARAMETERS,BLACKBOXES)
synthesize = SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' \
  SYNTH_PARAMETERS='$(7)' SYNTH_BLACKBOXES='$(8)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_THREADS=$(NUM_CORES) SYNTH_SDC_DIRS='$(SDC_LIBRARY_DIRS)' \
  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# LAYOUT
# The stock flow's stages run on the layout tool, which takes OpenROAD's
# commands and variables.
# $(call layout_flow,LEVEL) then the flow's targets
layout_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  SDC_FILE=$(abspath $(SDC_$(1)))

# A script of our own on a saved database, with the level's variables in the
# environment: $(call layout_script,LEVEL,SCRIPT,LOG)
layout_script = $(call layout_flow,$(1)) LAYOUT_SCRIPT=$(CURDIR)/$(2) LAYOUT_LOG=$(abspath $(3)) \
  -f $(CURDIR)/tools/run_script.mk run-layout-script

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call prove_equal,JOB)
prove_equal = $(EQCHECK) --config $(1)

# FUNCTION CHECKS
# Options of the simulator for the four-state and scan shift runs of
# scripts/checks_function.mk. The kit's cell models run without their specify
# blocks, and a run takes at most four threads.
# $(call sim_libraries,FILES) reads the files as libraries, so only the cells
# that the design uses are elaborated.
sim_libraries = $(addprefix -v ,$(1))
sim_define = +define+$(1)
# $(call sim_parameter,NAME=VALUE) sets a parameter of the bench's top.
sim_parameter = -G $(1)
SIM_CHECK_OPTIONS = -nospecify --threads 4

# POWER AND LOOP CHECKS
# Options of the simulator for the gate-level runs of scripts/checks_power.mk.
# Cell registers and latches start from a seeded random state, as at
# power-up, because a root clock gate whose latch starts unknown keeps its
# clock unknown through reset. Other variables start at zero.
# $(call sim_gate_start,SEED)
sim_gate_start = -initreg random:$(1) --x-initial 0
# $(call sim_activity,SAIF,SCOPE,FROM_PS) counts activity from FROM_PS to the
# end of the run.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
