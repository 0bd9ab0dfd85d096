# Tool commands of the project's own checks; included by flow/checks.mk

CHECK_THREADS ?= 4

# Layout tool for the Tcl checks
CHECK_LAYOUT ?= laypnr -no_splash -exit -threads $(CHECK_THREADS)

# Simulator for the scan shift and reset runs; the scripts fill in {top} and {files}. The cell
# models run without their specify blocks, at zero delay.
export SCAN_SIM_COMMAND ?= poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} {files}
export RESET_SIM_COMMAND ?= poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} {files}

# The layout tool's hold repair names each buffer by this prefix and a number, under the
# module path of the pin it serves (u_covariance/u_bank_a/hold5012)
export HOLD_BUFFER_PREFIX ?= hold
