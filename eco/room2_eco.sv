// ============================================================================
// room2_eco.sv  Room logic of release 1.3 as spliced into the layouts
// ============================================================================

// Built for two framing engines, so only subports 0 and 2 exist and engine
// 1 has two entry slots. Every input comes from a register's inverted
// output, and the terms of the steer stage and the io writer that the room
// reads are formed here again from those registers.
module igr_iobuf_room_eco2 (
  input  logic        dual_n,
  input  logic [4:0]  count_n,
  input  logic [1:0]  carry_n,
  input  logic [2:0]  entering_0_n,
  input  logic [2:0]  entering_2_n,
  input  logic [1:0]  first_n,
  input  logic [1:0]  refused_n,
  input  logic [2:0]  low_0_n,
  input  logic [2:0]  low_2_n,
  input  logic [1:0]  rewind_n,
  input  logic [1:0]  down_n,
  input  logic [2:0]  offered_0_n,
  input  logic [1:0]  offered_2_n,
  input  logic [1:0]  sof_n,
  input  logic [1:0]  replay_n,
  input  logic [15:0] pid_0_n,
  input  logic [15:0] pid_2_n,
  input  logic [1:0]  window_n,
  input  logic [1:0]  class_0_n,
  input  logic [1:0]  class_2_n,
  input  logic [1:0]  keep_n,
  input  logic [1:0]  result_n,
  input  logic [1:0]  result_ok_n,
  input  logic [1:0]  head_window_n,
  input  logic [1:0]  head_refused_n,
  input  logic [2:0]  queued_0_n,
  input  logic [2:0]  queued_2_n,
  input  logic [1:0]  link_n,
  input  logic [1:0]  present_n,
  output logic [5:0]  room_new
);

  import igr_pkg::*;

  localparam logic [1:0] CLS_IO = 2'd2;

  // Subports 0 and 2 as lines 0 and 1
  logic [1:0][2:0] entering;
  logic [1:0][2:0] low;
  logic [1:0][2:0] offered;
  logic [1:0][15:0] pid;
  logic [1:0][1:0] class_now;
  logic [1:0][2:0] queued;

  assign entering  = {~entering_2_n, ~entering_0_n};
  assign low       = {~low_2_n, ~low_0_n};
  assign offered   = {{1'b0, ~offered_2_n}, ~offered_0_n};
  assign pid       = {~pid_2_n, ~pid_0_n};
  assign class_now = {~class_2_n, ~class_0_n};
  assign queued    = {~queued_2_n, ~queued_0_n};

  // io writer terms
  logic [1:0]      kill;
  logic [1:0]      refused_now;
  logic [1:0][2:0] live;
  logic [1:0]      carry_live;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      kill[line]        = ~rewind_n[line] | ~down_n[line];
      refused_now[line] = |(entering[line] & low[line]);
      live[line]        = entering[line] & {3{~refused_now[line] & ~(~refused_n[line] & first_n[line]) & ~kill[line]}};
      carry_live[line]  = ~carry_n[line] & ~kill[line];
    end
  end

  // Steer stage terms of the entries offered now
  logic [1:0] offer_io;
  logic [1:0] offer_fail;
  logic [1:0] offer_room;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic take;

      if (~sof_n[line]) begin
        offer_io[line] = (pid[line] == PID_IO) & ~(~window_n[line] & replay_n[line]);
      end else begin
        offer_io[line] = ~keep_n[line] & (class_now[line] == CLS_IO);
      end
      take             = ~link_n[line] & ~present_n[line] & ~result_n[line] & (queued[line] != 3'd0);
      offer_fail[line] = take & head_window_n[line] & (result_ok_n[line] | ~head_refused_n[line]);
      offer_room[line] = offer_io[line] &
                         ~(sof_n[line] & ((~refused_n[line] & first_n[line]) | refused_now[line]));
    end
  end

  logic [3:0][2:0] room_low;

  igr_iobuf_room #(
    .SP_BUILT (4'b0101)
  ) u_room (
    .dual         (~dual_n),
    .count        (~count_n),
    .carry        ({1'b0, carry_live[1], 1'b0, carry_live[0]}),
    .entering     ({3'b000, live[1], 3'b000, live[0]}),
    .offered      ({3'b000, offered[1], 3'b000, offered[0]}),
    .offered_io   ({1'b0, offer_room[1], 1'b0, offer_room[0]}),
    .offered_fail ({1'b0, offer_fail[1], 1'b0, offer_fail[0]}),
    .room_low     (room_low)
  );

  assign room_new = {room_low[2], room_low[0]};

endmodule
