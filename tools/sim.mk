# ============================================================================
# sim.mk  simulator invocations of the project's own checks
# ============================================================================

SIMULATOR         := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)
SIM_THREADS       ?= 4
SIM_TIMEOUT       ?= 600
ACTIVITY_TIMEOUT  ?= 1800

# $(call run_simulation,FILE_LIST,TOP,LOG,PLUSARGS); four states, no cell
# delays or timing checks, fixed seed. The log keeps the simulator's own exit
# code on its last line, because a check reads its verdict from the log.
define run_simulation
test -n "$(SIMULATOR_VERSION)" || { echo "$(SIMULATOR) is not installed" >&2; exit 1; }; \
mkdir -p $(dir $(3)); \
start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed 1 \
  $(4) > $(3) 2>&1; \
echo "simulation exit $$? after $$(( $$(date +%s) - start )) s" >> $(3)
endef

# $(call run_activity,FILE_LIST,TOP,LOG,SAIF,SCOPE,FROM_PS,TO_PS,PLUSARGS);
# switching activity of SCOPE from FROM_PS on, as SAIF. The run is cut off
# at TO_PS, which ends it with exit 1 and no message.
define run_activity
test -n "$(SIMULATOR_VERSION)" || { echo "$(SIMULATOR) is not installed" >&2; exit 1; }; \
mkdir -p $(dir $(3)) $(dir $(4)); \
rm -f $(4); \
start=$$(date +%s); \
timeout $(ACTIVITY_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --seed 1 \
  --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) $(8) > $(3) 2>&1; \
echo "simulation exit $$? after $$(( $$(date +%s) - start )) s" >> $(3)
endef
