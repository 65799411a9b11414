# ----------------------------------------------------------------------
# cts.mk    Clock tree and timing repair settings
# ----------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MHE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
