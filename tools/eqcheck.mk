# Equivalence of a placed netlist with the RTL, used by make ci

EQUIV_RUN := bash tools/eqcheck_job.sh
