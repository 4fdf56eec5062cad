# Hand-off copy of constraints/fuxin_sd_func_mode.sdc, written by scripts/views.mk
# ----------------------------------------------------------------------------
# fuxin_sd_func_mode.sdc  Functional sign-off mode with scan held off (ps, fF)
# ----------------------------------------------------------------------------

# The flow reads fuxin_sd_func.sdc alone and leaves scan_en free, so that it
# repairs the shift paths too. In functional operation scan_en is 0, and the
# shift mode times the scan paths at their own period.
set_case_analysis 0 [get_ports scan_en]
source constraints/fuxin_sd_func.sdc
