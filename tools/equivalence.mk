# EQUIVALENCE
# Registers are free in the job, because the scan lockup latches of the
# layout have no partner in the RTL. Several clocks reach every level, so
# control_rule is off and glitches on clocks and resets stay unchecked.
# The synthesis run is repeated only to keep its inner stages as hints, and
# the checker runs in the real folder because it refuses paths through a link.
# Only exit 0 passes, since a real difference can also end as exit 2.
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 600

# $(call prove_equal,TOP,NETLIST,WORK_DIR,FILE_LIST,SDC,LIBS,MACRO_LIBS,PARAMETERS,BLACKBOXES,CLOCKS)
define prove_equal
rm -rf $(3) && mkdir -p $(3)/in $(3)/synth

SYNTH_STAGES="$$(readlink -f $(3))/in/stages" \
  $(subst tools/synth.tcl,tools/synth_stages.tcl,$(call synthesize,$(1),$(3)/synth,$(4),$(5),$(6),$(7),$(8),$(9)))

$(GATESYN) ref --top $(1) $(addprefix -G ,$(8)) $(addprefix --blackbox ,$(9)) \
  $(addprefix --lib ,$(6) $(7)) $(addprefix --remove-port ,$(EQUIVALENCE_UNCOMPARED_OUTPUTS)) \
  --findings $(3)/in/findings.txt --threads $(EQUIVALENCE_THREADS) -o $(3)/in/ref.v -f $(4) \
  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }

tclsh tools/equivalence_inputs.tcl template=tools/equivalence_job.yaml job=$(3)/job.yaml \
  top=$(1) netlist=$(2) copy=$(3)/in/netlist.v drop='$(EQUIVALENCE_UNCOMPARED_OUTPUTS)' \
  liberty='$(foreach lib,$(6) $(7),$(or $(realpath $(lib)),$(lib)))' clocks='$(10)' \
  constants='$(EQUIVALENCE_CONSTANTS)' threads=$(EQUIVALENCE_THREADS) budget=$(EQUIVALENCE_BUDGET_S)

cd "$$(readlink -f $(3))" || exit 1; start=$$(date +%s); status=0; \
  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
  grep -h -e 'Verdict' -e 'diagnosis' eqcheck.out || tail -5 eqcheck.out; \
  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
