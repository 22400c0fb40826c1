# ============================================================================
# flags2_taps.csv  Taps of the release 1.3 flag logic on the grade
# ============================================================================
# Each port of igr_iobuf_flags_eco2 joins the net on a pin of a cell of the start
# database. A cell is named by its instance name up to the register suffix
# that synthesis appends, and the splice finds it by that stem. Inputs are
# registers' inverted outputs; each output takes over the pin in its row.
# A pin written QN@near is joined at the branch of that output's buffer
# tree nearest the pins taken over.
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
free_0_n[0],u_iobuf_write/free_q[0],QN
free_0_n[1],u_iobuf_write/free_q[1],QN
free_0_n[2],u_iobuf_write/free_q[2],QN
free_0_n[3],u_iobuf_write/free_q[3],QN
free_0_n[4],u_iobuf_write/free_q[4],QN
free_0_n[5],u_iobuf_write/free_q[5],QN
free_0_n[6],u_iobuf_write/free_q[6],QN
free_2_n[0],u_iobuf_write/free_q[14],QN
free_2_n[1],u_iobuf_write/free_q[15],QN
free_2_n[2],u_iobuf_write/free_q[16],QN
free_2_n[3],u_iobuf_write/free_q[17],QN
free_2_n[4],u_iobuf_write/free_q[18],QN
free_2_n[5],u_iobuf_write/free_q[19],QN
free_2_n[6],u_iobuf_write/free_q[20],QN
held_0_n[0],u_iobuf_write/held_q[0],QN
held_0_n[1],u_iobuf_write/held_q[1],QN
held_0_n[2],u_iobuf_write/held_q[2],QN
held_0_n[3],u_iobuf_write/held_q[3],QN
held_0_n[4],u_iobuf_write/held_q[4],QN
held_0_n[5],u_iobuf_write/held_q[5],QN
held_0_n[6],u_iobuf_write/held_q[6],QN
held_2_n[0],u_iobuf_write/held_q[14],QN
held_2_n[1],u_iobuf_write/held_q[15],QN
held_2_n[2],u_iobuf_write/held_q[16],QN
held_2_n[3],u_iobuf_write/held_q[17],QN
held_2_n[4],u_iobuf_write/held_q[18],QN
held_2_n[5],u_iobuf_write/held_q[19],QN
held_2_n[6],u_iobuf_write/held_q[20],QN
read_0_n[0],u_iobuf_read/rd_q[0],QN
read_0_n[1],u_iobuf_read/rd_q[1],QN
read_0_n[2],u_iobuf_read/rd_q[2],QN
read_0_n[3],u_iobuf_read/rd_q[3],QN
read_0_n[4],u_iobuf_read/rd_q[4],QN
read_0_n[5],u_iobuf_read/rd_q[5],QN
read_0_n[6],u_iobuf_read/rd_q[6],QN
read_2_n[0],u_iobuf_read/rd_q[14],QN
read_2_n[1],u_iobuf_read/rd_q[15],QN
read_2_n[2],u_iobuf_read/rd_q[16],QN
read_2_n[3],u_iobuf_read/rd_q[17],QN
read_2_n[4],u_iobuf_read/rd_q[18],QN
read_2_n[5],u_iobuf_read/rd_q[19],QN
read_2_n[6],u_iobuf_read/rd_q[20],QN
shadow_0_n[0],u_iobuf_write/rd_shadow_q[0],QN
shadow_0_n[1],u_iobuf_write/rd_shadow_q[1],QN
shadow_0_n[2],u_iobuf_write/rd_shadow_q[2],QN
shadow_0_n[3],u_iobuf_write/rd_shadow_q[3],QN
shadow_0_n[4],u_iobuf_write/rd_shadow_q[4],QN
shadow_0_n[5],u_iobuf_write/rd_shadow_q[5],QN
shadow_0_n[6],u_iobuf_write/rd_shadow_q[6],QN
shadow_2_n[0],u_iobuf_write/rd_shadow_q[14],QN
shadow_2_n[1],u_iobuf_write/rd_shadow_q[15],QN
shadow_2_n[2],u_iobuf_write/rd_shadow_q[16],QN
shadow_2_n[3],u_iobuf_write/rd_shadow_q[17],QN
shadow_2_n[4],u_iobuf_write/rd_shadow_q[18],QN
shadow_2_n[5],u_iobuf_write/rd_shadow_q[19],QN
shadow_2_n[6],u_iobuf_write/rd_shadow_q[20],QN
state_0_n[0],u_iobuf_write/state_q[0],QN
state_0_n[1],u_iobuf_write/state_q[1],QN
state_0_n[2],u_iobuf_write/state_q[2],QN
state_2_n[0],u_iobuf_write/state_q[6],QN
state_2_n[1],u_iobuf_write/state_q[7],QN
state_2_n[2],u_iobuf_write/state_q[8],QN
up_n[0],u_steer/up_q[0],QN
up_n[1],u_steer/up_q[2],QN
size_0_n[0],u_config/act_psize_q[0],QN
size_0_n[1],u_config/act_psize_q[1],QN
size_0_n[2],u_config/act_psize_q[2],QN
size_0_n[3],u_config/act_psize_q[3],QN
size_2_n[0],u_config/act_psize_q[8],QN
size_2_n[1],u_config/act_psize_q[9],QN
size_2_n[2],u_config/act_psize_q[10],QN
size_2_n[3],u_config/act_psize_q[11],QN
io_reset,u_clocks/u_sync_io/stage_q[2],QN@near
lnk_reset,u_clocks/u_sync_lnk/stage_q[2],QN@near
low_new[0],u_iobuf_write/free_low_q[0],D
low_new[1],u_iobuf_write/free_low_q[1],D
low_new[2],u_iobuf_write/free_low_q[2],D
low_new[3],u_iobuf_write/free_low_q[6],D
low_new[4],u_iobuf_write/free_low_q[7],D
low_new[5],u_iobuf_write/free_low_q[8],D
