# Tool commands of the project's own checks, included by checks/checks.mk

# Four-state simulation: TOP SEED SOURCES LIBRARIES THREADS
CHECK_SIM = sh tools/sim_run.sh
