# ----------------------------------------------------------------------
# eco.tcl    Trial ECO: COUNT on a pt_sof inside the count beats
# ----------------------------------------------------------------------

# Spares in use, next to the ingest control registers
foreach spare {
  spare_g16_nor0 spare_g16_inv0
  spare_g11_nor0 spare_g11_sdfh0 spare_g11_nand0 spare_g11_inv0
} {
  mhe_eco_spare $spare
}

# Existing nets. The flops drive QN only, so every register net below
# carries the inverse of its register, and the reset is taken from the
# synthesized buffer that feeds the ingest's own reset gates.
set count_valid_n [mhe_eco_net_of {u_ingest/count_valid_q$_SDFF_PP0_} QN]
set ev_sof_n      [mhe_eco_net_of {u_ingest/ev_sof$_SDFF_PP0_} QN]
set ev_count_n    [mhe_eco_net_of {u_ingest/ev_count$_SDFF_PP0_} QN]
set reset         [mhe_eco_net_of u_ingest/_4552_ Y]
set count_sof_n   [mhe_eco_net_of spare_g11_sdfh0 QN]

# ev_count_sof_q, D = ev_sof_q & count_valid_q & ~rst
mhe_eco_new_net eco_trial_count_valid
mhe_eco_connect spare_g16_nor0  A $count_valid_n
mhe_eco_connect spare_g16_nor0  B $reset
mhe_eco_connect spare_g16_nor0  Y eco_trial_count_valid

mhe_eco_new_net eco_trial_count_valid_n
mhe_eco_connect spare_g16_inv0  A eco_trial_count_valid
mhe_eco_connect spare_g16_inv0  Y eco_trial_count_valid_n

mhe_eco_new_net eco_trial_count_sof_d
mhe_eco_connect spare_g11_nor0  A $ev_sof_n
mhe_eco_connect spare_g11_nor0  B eco_trial_count_valid_n
mhe_eco_connect spare_g11_nor0  Y eco_trial_count_sof_d
mhe_eco_connect spare_g11_sdfh0 D eco_trial_count_sof_d

# ev_count = ev_count_q | ev_count_sof_q. The sum enters the inverter that
# already drives ev_count across to the status logic, so that long net
# keeps its wiring.
mhe_eco_new_net eco_trial_ev_count
mhe_eco_connect spare_g11_nand0 A $ev_count_n
mhe_eco_connect spare_g11_nand0 B $count_sof_n
mhe_eco_connect spare_g11_nand0 Y eco_trial_ev_count

mhe_eco_new_net eco_trial_ev_count_n
mhe_eco_connect spare_g11_inv0  A eco_trial_ev_count
mhe_eco_connect spare_g11_inv0  Y eco_trial_ev_count_n
mhe_eco_connect u_ingest/_3446_ A eco_trial_ev_count_n

# Register names as the patched RTL's synthesis writes them, since
# sign-off's rtl check pairs registers by name. The spare flop becomes
# ev_count_sof_q. The released ev_count register was named after the
# ingest's ev_count output, which it drove alone; that output is now an
# OR, and synthesis names the register ev_count_q. Left under their old
# names, the check read 1,146 registers as different.
mhe_eco_name_register spare_g11_sdfh0 {u_ingest/ev_count_sof_q$_SDFF_PP0_}
mhe_eco_name_register {u_ingest/ev_count$_SDFF_PP0_} {u_ingest/ev_count_q$_SDFF_PP0_}
