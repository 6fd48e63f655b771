# Simulator and timer of the project's own checks
#
# Included by mk/checks.mk, which calls them through these variables.

# Four-state simulation of a file list with the kit's cell models untimed.
# Arguments: file list, top module, log.
four_state_sim = poppy sim -f $(1) +define+FUNCTIONAL -nospecify --top $(2) --timescale 1ns/1ps \
  --threads 2 --build-threads 2 > $(3) 2>&1

# Timer and database reader for the flow's own databases
CHECK_TIMER = $(LAYPNR) -exit -no_init -threads 2
