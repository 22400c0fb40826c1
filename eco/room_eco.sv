// ============================================================================
// room_eco.sv  Room logic of release 1.1 as spliced into 1.0
// ============================================================================

// With two framing engines only subports 0 and 2 are built, and engine 1
// has no third entry slot, so those inputs are tied here. Subport 2's third
// entry flag is a register without reset whose input is tied low, so it is
// read like the others: it can hold a one in the first clock.
// Every input comes from a register's inverted output.
module igr_iobuf_room_eco (
  input  logic       dual_n,
  input  logic [4:0] count_n,
  input  logic [1:0] carry_n,
  input  logic [2:0] entering_0_n,
  input  logic [2:0] entering_2_n,
  input  logic [2:0] offered_0_n,
  input  logic [1:0] offered_2_n,
  input  logic [5:0] low_old,
  output logic [5:0] low_new
);

  logic [3:0][2:0] room_low;

  igr_iobuf_room #(
    .SP_BUILT (4'b0101)
  ) u_room (
    .dual     (~dual_n),
    .count    (~count_n),
    .carry    ({1'b0, ~carry_n[1], 1'b0, ~carry_n[0]}),
    .entering ({3'b000, ~entering_2_n, 3'b000, ~entering_0_n}),
    .offered  ({3'b000, {1'b0, ~offered_2_n}, 3'b000, ~offered_0_n}),
    .room_low (room_low)
  );

  // The old next value arrives late in the clock, so it passes one OR gate
  // only, which placement puts beside the register
  logic [5:0] room_flag;

  assign room_flag = {room_low[2], room_low[0]};

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_final
    OR2x2_ASAP7_75t_SL u_final (
      .A (low_old[bit_index]),
      .B (room_flag[bit_index]),
      .Y (low_new[bit_index])
    );
  end

endmodule
