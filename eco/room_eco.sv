// ============================================================================
// room_eco.sv  Room logic of release 1.1 as spliced into 1.0
// ============================================================================

// With two framing engines only subports 0 and 2 are built, and engine 1
// and subport 2 have no third entry slot, so those inputs are tied here.
// Every input comes from a register's inverted output.
module igr_iobuf_room_eco (
  input  logic       dual_n,
  input  logic [4:0] count_n,
  input  logic [1:0] carry_n,
  input  logic [2:0] entering_0_n,
  input  logic [1:0] entering_2_n,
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
    .entering ({3'b000, {1'b0, ~entering_2_n}, 3'b000, ~entering_0_n}),
    .offered  ({3'b000, {1'b0, ~offered_2_n}, 3'b000, ~offered_0_n}),
    .room_low (room_low)
  );

  assign low_new = {low_old[5:3] | room_low[2], low_old[2:0] | room_low[0]};

endmodule
