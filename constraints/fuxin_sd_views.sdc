# ----------------------------------------------------------------------------
# fuxin_sd_views.sdc  Functional constraints for the timing models (ps, fF)
# ----------------------------------------------------------------------------

set ::ideal_input_drive 1
source constraints/fuxin_sd_func.sdc
