// ============================================================================
// flags2_eco.sv  io refusal flags of release 1.3 for the 1.6 GHz grade
// ============================================================================

// The grade's synthesis merged the room logic into the partitions' flag
// logic, so the whole next value of each refusal flag is rebuilt here and
// drives the flag's D pin. Every input comes from a register's inverted
// output, so the two resets are high while asserted. Lines 0 and 1 are
// subports 0 and 2.
module igr_iobuf_flags_eco2 (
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
  input  logic        io_reset,
  input  logic        lnk_reset,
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
  input  logic [6:0]  free_0_n,
  input  logic [6:0]  free_2_n,
  input  logic [6:0]  held_0_n,
  input  logic [6:0]  held_2_n,
  input  logic [6:0]  read_0_n,
  input  logic [6:0]  read_2_n,
  input  logic [6:0]  shadow_0_n,
  input  logic [6:0]  shadow_2_n,
  input  logic [2:0]  state_0_n,
  input  logic [2:0]  state_2_n,
  input  logic [1:0]  up_n,
  input  logic [3:0]  size_0_n,
  input  logic [3:0]  size_2_n,
  output logic [5:0]  low_new
);

  // Room of the staging FIFO
  logic [5:0] room_new;

  igr_iobuf_room_eco2 u_room (
    .dual_n         (dual_n),
    .count_n        (count_n),
    .carry_n        (carry_n),
    .entering_0_n   (entering_0_n),
    .entering_2_n   (entering_2_n),
    .first_n        (first_n),
    .refused_n      (refused_n),
    .low_0_n        (low_0_n),
    .low_2_n        (low_2_n),
    .rewind_n       (rewind_n),
    .down_n         (down_n),
    .offered_0_n    (offered_0_n),
    .offered_2_n    (offered_2_n),
    .sof_n          (sof_n),
    .replay_n       (replay_n),
    .pid_0_n        (pid_0_n),
    .pid_2_n        (pid_2_n),
    .window_n       (window_n),
    .class_0_n      (class_0_n),
    .class_2_n      (class_2_n),
    .keep_n         (keep_n),
    .result_n       (result_n),
    .result_ok_n    (result_ok_n),
    .head_window_n  (head_window_n),
    .head_refused_n (head_refused_n),
    .queued_0_n     (queued_0_n),
    .queued_2_n     (queued_2_n),
    .link_n         (link_n),
    .present_n      (present_n),
    .room_new       (room_new)
  );

  // Partition flags, as the io writer forms them
  function automatic logic [2:0] low_flags(input logic [6:0] free);
    return {free <= 7'd2, free <= 7'd1, free == 7'd0};
  endfunction

  logic [1:0][2:0] entering;
  logic [1:0][2:0] low;
  logic [1:0][6:0] free;
  logic [1:0][6:0] held;
  logic [1:0][6:0] read_ptr;
  logic [1:0][6:0] shadow;
  logic [1:0][2:0] state;
  logic [1:0][3:0] size;

  assign entering = {~entering_2_n, ~entering_0_n};
  assign low      = {~low_2_n, ~low_0_n};
  assign free     = {~free_2_n, ~free_0_n};
  assign held     = {~held_2_n, ~held_0_n};
  assign read_ptr = {~read_2_n, ~read_0_n};
  assign shadow   = {~shadow_2_n, ~shadow_0_n};
  assign state    = {~state_2_n, ~state_0_n};
  assign size     = {~size_2_n, ~size_0_n};

  logic [1:0][2:0] partition_low;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic       kill;
      logic       refused_now;
      logic [2:0] live;
      logic [1:0] accepted;
      logic       read;
      logic [6:0] free_after;

      kill        = ~rewind_n[line] | ~down_n[line] | io_reset;
      refused_now = |(entering[line] & low[line]);
      live        = entering[line] & {3{~refused_now & ~(~refused_n[line] & first_n[line]) & ~kill}};
      accepted    = {1'b0, live[0]} + {1'b0, live[1]} + {1'b0, live[2]};
      read        = (read_ptr[line] != shadow[line]);

      free_after          = free[line] - 7'(accepted) + 7'(read);
      partition_low[line] = low_flags(free_after);
      if (~rewind_n[line] | ~down_n[line]) begin
        partition_low[line] = low_flags(free[line] + held[line] + 7'(read));
      end
      if ((up_n[line] & (state[line] == 3'd0)) | io_reset) begin
        partition_low[line] = low_flags({size[line], 3'b000});
      end
    end
  end

  // Flags are set during the master reset
  assign low_new = {6{lnk_reset}} | {partition_low[1], partition_low[0]} | room_new;

endmodule
