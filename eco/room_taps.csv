# ============================================================================
# room_taps.csv  Nets of the 1.0 database that the room logic joins
# ============================================================================
# Each port of igr_iobuf_room_eco joins the net on a pin of a 1.0 register.
# Inputs are registers' inverted outputs. low_old is the refusal flag's old
# next value at its D pin, and low_new takes its place on the same pin.
port,instance,pin
dual_n,u_config/act_width_q[2]$_SDFFE_PP1P_,QN
count_n[0],u_iobuf_write/count_q[0]$_SDFF_PP0_,QN
count_n[1],u_iobuf_write/count_q[1]$_SDFF_PP0_,QN
count_n[2],u_iobuf_write/count_q[2]$_SDFF_PP0_,QN
count_n[3],u_iobuf_write/count_q[3]$_SDFF_PP0_,QN
count_n[4],u_iobuf_write/count_q[4]$_SDFF_PP0_,QN
carry_n[0],u_iobuf_write/carry_valid_q[0]$_SDFF_PP0_,QN
carry_n[1],u_iobuf_write/carry_valid_q[2]$_SDFF_PP0_,QN
entering_0_n[0],u_steer/io_valid_q[0]$_SDFF_PP0_,QN
entering_0_n[1],u_steer/io_valid_q[1]$_SDFF_PP0_,QN
entering_0_n[2],u_steer/io_valid_q[2]$_SDFF_PP0_,QN
entering_2_n[0],u_steer/io_valid_q[6]$_SDFF_PP0_,QN
entering_2_n[1],u_steer/io_valid_q[7]$_SDFF_PP0_,QN
entering_2_n[2],u_steer/io_valid_q[8]$_DFF_P_,QN
offered_0_n[0],gen_engine[0].gen_framer.u_framer/valid_q[0]$_SDFF_PP0_,QN
offered_0_n[1],gen_engine[0].gen_framer.u_framer/valid_q[1]$_SDFF_PP0_,QN
offered_0_n[2],gen_engine[0].gen_framer.u_framer/valid_q[2]$_SDFF_PP0_,QN
offered_2_n[0],gen_engine[1].gen_framer.u_framer/valid_q[0]$_SDFF_PP0_,QN
offered_2_n[1],gen_engine[1].gen_framer.u_framer/valid_q[1]$_SDFF_PP0_,QN
low_old[0],u_iobuf_write/free_low_q[0]$_SDFF_PP1_,D
low_old[1],u_iobuf_write/free_low_q[1]$_SDFF_PP1_,D
low_old[2],u_iobuf_write/free_low_q[2]$_SDFF_PP1_,D
low_old[3],u_iobuf_write/free_low_q[6]$_SDFF_PP1_,D
low_old[4],u_iobuf_write/free_low_q[7]$_SDFF_PP1_,D
low_old[5],u_iobuf_write/free_low_q[8]$_SDFF_PP1_,D
low_new[0],u_iobuf_write/free_low_q[0]$_SDFF_PP1_,D
low_new[1],u_iobuf_write/free_low_q[1]$_SDFF_PP1_,D
low_new[2],u_iobuf_write/free_low_q[2]$_SDFF_PP1_,D
low_new[3],u_iobuf_write/free_low_q[6]$_SDFF_PP1_,D
low_new[4],u_iobuf_write/free_low_q[7]$_SDFF_PP1_,D
low_new[5],u_iobuf_write/free_low_q[8]$_SDFF_PP1_,D
