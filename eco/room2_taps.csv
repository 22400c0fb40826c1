# ============================================================================
# room2_taps.csv  Taps of the release 1.3 room logic on release 1.1
# ============================================================================
# Each port of igr_iobuf_room_eco2 joins the net on a pin of a cell of the start
# database. A cell is named by its instance name up to the register suffix
# that synthesis appends, and the splice finds it by that stem. Inputs are
# registers' inverted outputs; each output takes over the pin in its row.
port,cell,pin
dual_n,u_config/act_width_q[2],QN
count_n[0],u_iobuf_write/count_q[0],QN
count_n[1],u_iobuf_write/count_q[1],QN
count_n[2],u_iobuf_write/count_q[2],QN
count_n[3],u_iobuf_write/count_q[3],QN
count_n[4],u_iobuf_write/count_q[4],QN
carry_n[0],u_iobuf_write/carry_valid_q[0],QN
carry_n[1],u_iobuf_write/carry_valid_q[2],QN
entering_0_n[0],u_steer/io_valid_q[0],QN
entering_0_n[1],u_steer/io_valid_q[1],QN
entering_0_n[2],u_steer/io_valid_q[2],QN
entering_2_n[0],u_steer/io_valid_q[6],QN
entering_2_n[1],u_steer/io_valid_q[7],QN
entering_2_n[2],u_steer/io_valid_q[8],QN
first_n[0],u_steer/io_first_q[0],QN
first_n[1],u_steer/io_first_q[2],QN
refused_n[0],u_iobuf_write/refused_q[0],QN
refused_n[1],u_iobuf_write/refused_q[2],QN
low_0_n[0],u_iobuf_write/free_low_q[0],QN
low_0_n[1],u_iobuf_write/free_low_q[1],QN
low_0_n[2],u_iobuf_write/free_low_q[2],QN
low_2_n[0],u_iobuf_write/free_low_q[6],QN
low_2_n[1],u_iobuf_write/free_low_q[7],QN
low_2_n[2],u_iobuf_write/free_low_q[8],QN
rewind_n[0],u_steer/fail_q[0],QN
rewind_n[1],u_steer/fail_q[2],QN
down_n[0],u_steer/down_q[0],QN
down_n[1],u_steer/down_q[2],QN
offered_0_n[0],gen_engine[0].gen_framer.u_framer/valid_q[0],QN
offered_0_n[1],gen_engine[0].gen_framer.u_framer/valid_q[1],QN
offered_0_n[2],gen_engine[0].gen_framer.u_framer/valid_q[2],QN
offered_2_n[0],gen_engine[1].gen_framer.u_framer/valid_q[0],QN
offered_2_n[1],gen_engine[1].gen_framer.u_framer/valid_q[1],QN
sof_n[0],gen_engine[0].gen_framer.u_framer/flit_sof,QN
sof_n[1],gen_engine[1].gen_framer.u_framer/flit_sof,QN
replay_n[0],gen_engine[0].gen_framer.u_framer/flit_replay,QN
replay_n[1],gen_engine[1].gen_framer.u_framer/flit_replay,QN
pid_0_n[0],gen_engine[0].gen_framer.u_framer/flit_pid[0],QN
pid_0_n[1],gen_engine[0].gen_framer.u_framer/flit_pid[1],QN
pid_0_n[2],gen_engine[0].gen_framer.u_framer/flit_pid[2],QN
pid_0_n[3],gen_engine[0].gen_framer.u_framer/flit_pid[3],QN
pid_0_n[4],gen_engine[0].gen_framer.u_framer/flit_pid[4],QN
pid_0_n[5],gen_engine[0].gen_framer.u_framer/flit_pid[5],QN
pid_0_n[6],gen_engine[0].gen_framer.u_framer/flit_pid[6],QN
pid_0_n[7],gen_engine[0].gen_framer.u_framer/flit_pid[7],QN
pid_0_n[8],gen_engine[0].gen_framer.u_framer/flit_pid[8],QN
pid_0_n[9],gen_engine[0].gen_framer.u_framer/flit_pid[9],QN
pid_0_n[10],gen_engine[0].gen_framer.u_framer/flit_pid[10],QN
pid_0_n[11],gen_engine[0].gen_framer.u_framer/flit_pid[11],QN
pid_0_n[12],gen_engine[0].gen_framer.u_framer/flit_pid[12],QN
pid_0_n[13],gen_engine[0].gen_framer.u_framer/flit_pid[13],QN
pid_0_n[14],gen_engine[0].gen_framer.u_framer/flit_pid[14],QN
pid_0_n[15],gen_engine[0].gen_framer.u_framer/flit_pid[15],QN
pid_2_n[0],gen_engine[1].gen_framer.u_framer/flit_pid[0],QN
pid_2_n[1],gen_engine[1].gen_framer.u_framer/flit_pid[1],QN
pid_2_n[2],gen_engine[1].gen_framer.u_framer/flit_pid[2],QN
pid_2_n[3],gen_engine[1].gen_framer.u_framer/flit_pid[3],QN
pid_2_n[4],gen_engine[1].gen_framer.u_framer/flit_pid[4],QN
pid_2_n[5],gen_engine[1].gen_framer.u_framer/flit_pid[5],QN
pid_2_n[6],gen_engine[1].gen_framer.u_framer/flit_pid[6],QN
pid_2_n[7],gen_engine[1].gen_framer.u_framer/flit_pid[7],QN
pid_2_n[8],gen_engine[1].gen_framer.u_framer/flit_pid[8],QN
pid_2_n[9],gen_engine[1].gen_framer.u_framer/flit_pid[9],QN
pid_2_n[10],gen_engine[1].gen_framer.u_framer/flit_pid[10],QN
pid_2_n[11],gen_engine[1].gen_framer.u_framer/flit_pid[11],QN
pid_2_n[12],gen_engine[1].gen_framer.u_framer/flit_pid[12],QN
pid_2_n[13],gen_engine[1].gen_framer.u_framer/flit_pid[13],QN
pid_2_n[14],gen_engine[1].gen_framer.u_framer/flit_pid[14],QN
pid_2_n[15],gen_engine[1].gen_framer.u_framer/flit_pid[15],QN
window_n[0],u_steer/window_q[0],QN
window_n[1],u_steer/window_q[2],QN
class_0_n[0],u_steer/cur_cls_q[0],QN
class_0_n[1],u_steer/cur_cls_q[1],QN
class_2_n[0],u_steer/cur_cls_q[4],QN
class_2_n[1],u_steer/cur_cls_q[5],QN
keep_n[0],u_steer/cur_keep_q[0],QN
keep_n[1],u_steer/cur_keep_q[2],QN
result_n[0],gen_engine[0].gen_framer.u_framer/res_valid,QN
result_n[1],gen_engine[1].gen_framer.u_framer/res_valid,QN
result_ok_n[0],gen_engine[0].gen_framer.u_framer/res_ok,QN
result_ok_n[1],gen_engine[1].gen_framer.u_framer/res_ok,QN
head_window_n[0],u_steer/queue_q[2],QN
head_window_n[1],u_steer/queue_q[42],QN
head_refused_n[0],u_steer/queue_q[0],QN
head_refused_n[1],u_steer/queue_q[40],QN
queued_0_n[0],u_steer/qcount_q[0],QN
queued_0_n[1],u_steer/qcount_q[1],QN
queued_0_n[2],u_steer/qcount_q[2],QN
queued_2_n[0],u_steer/qcount_q[6],QN
queued_2_n[1],u_steer/qcount_q[7],QN
queued_2_n[2],u_steer/qcount_q[8],QN
link_n[0],u_rx/lnk_up_q[0],QN
link_n[1],u_rx/lnk_up_q[2],QN
present_n[0],u_config/act_present_q[0],QN
present_n[1],u_config/act_present_q[2],QN
room_new[0],u_iobuf_write/u_room/g_final_0.u_final,B
room_new[1],u_iobuf_write/u_room/g_final_1.u_final,B
room_new[2],u_iobuf_write/u_room/g_final_2.u_final,B
room_new[3],u_iobuf_write/u_room/g_final_3.u_final,B
room_new[4],u_iobuf_write/u_room/g_final_4.u_final,B
room_new[5],u_iobuf_write/u_room/g_final_5.u_final,B
