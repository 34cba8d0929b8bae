# Tool options and verdicts for the B0 trial, included by eco/b0_trial.mk

# laypnr cures antennas inside detailed_route and may place diodes there. An ECO that adds no cell
# holds it to metal bridges.
ECO_ROUTE_OPTIONS := -bridge_antennas

# The checker's log in the work folder of tools/equiv.sh
EQUIV_LOG := run.log

# Passes only where eqcheck proved a difference, not where it gave no answer
EQUIV_DIFFERS = grep -q 'Verdict: NOT-EQUIVALENT'
