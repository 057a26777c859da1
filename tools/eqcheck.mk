# ----------------------------------------------------------------------------
# eqcheck.mk  Equivalence check calls of the netlists
# ----------------------------------------------------------------------------

# A pass takes about a minute. The budget ends a search that finds no answer.
EQCHECK_WALL = 1200

# $(1) names the check and its folder, $(2) is the netlist, $(3) lists the
# outputs left out of the comparison and $(4) the inputs held low. $(5) and
# $(6), the RTL and its synthesized netlist, default to the release's own.
# $(7), a metal ECO's change list, keeps its spare cells in the proof.
EQUIVALENCE_RUN = EQCHECK_TOP=$(LEVEL) EQCHECK_SETUP=$(SETUP) EQCHECK_SDC=$(SDC_FUNC) \
  EQCHECK_RTL="$(or $(5),$(RTL))" EQCHECK_SYNTH=$(or $(6),$(SYNTH_OUT)/$(LEVEL).v) EQCHECK_OUT=$(OUT)/eqcheck \
  EQCHECK_THREADS=$(THREADS) EQCHECK_WALL=$(EQCHECK_WALL) EQCHECK_USED=$(7) \
  tools/eqcheck.sh $(1) $(2) "$(3)" "$(4)"
