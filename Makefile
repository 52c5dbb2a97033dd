# =============================================================================
# Makefile : Altais-RTU builds
# =============================================================================

BUILD   := build
THREADS ?= 6

.PHONY: all
all: rtu_port-place

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk

# -----------------------------------------------------------------------------
# Threshold voltage report
# -----------------------------------------------------------------------------
.PHONY: vt-report vt-report-case
vt-report: $(BUILD)/rtu_port/3_place.v $(BUILD)/rtu_top/3_place.v
	python3 scripts/vt_report.py $^

# The SLVT case must be rejected
vt-report-case:
	! python3 scripts/vt_report.py tests/cases/vt_report_slvt.v
