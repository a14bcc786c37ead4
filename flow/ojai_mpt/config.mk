RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/ojai_mpt_func.sdc
SDC_SHIFT := constraints/ojai_mpt_shift.sdc
