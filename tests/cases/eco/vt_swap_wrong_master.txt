# A swap list whose cell has another master in the database: place44426 is a
# BUFx5 in the base, not a BUFx3, so eco_vt_swap.tcl must stop on this line.
# instance from to worst_path_slack_ps
place44426 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL -6.7
