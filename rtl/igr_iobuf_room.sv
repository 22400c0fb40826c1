// ============================================================================
// igr_iobuf_room.sv  Staging FIFO room for the next clock's io entries
// ============================================================================

module igr_iobuf_room #(
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic            dual,
  input  logic [4:0]      count,

  // Entries that move in this clock, refused and killed ones left out
  input  logic [3:0]      carry,
  input  logic [3:0][2:0] entering,

  // Entries that the engines complete this clock, and their fate
  input  logic [3:0][2:0] offered,
  input  logic [3:0]      offered_io,
  input  logic [3:0]      offered_fail,

  output logic [3:0][2:0] room_low
);

  // A held entry takes the subport's first lane, and subport 0 has two
  // lanes at x16
  function automatic logic [2:0] lanes(input int s);
    return ((s == 0) && dual) ? 3'd2 : 3'd1;
  endfunction

  function automatic logic [2:0] entries(input logic [2:0] valid);
    return {2'd0, valid[0]} + {2'd0, valid[1]} + {2'd0, valid[2]};
  endfunction

  function automatic logic [2:0] smaller(input logic [2:0] a, input logic [2:0] b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // This clock
  // ==========================================================================

  // Entries of each subport that take a lane now, and those held for the
  // next clock. The FIFO pops one entry unless it is empty, and an entry
  // that finds it empty goes past it.
  logic [3:0][2:0] moving;
  logic [3:0][2:0] held;
  logic            empty;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0] waiting;

      waiting   = {2'd0, carry[s]} + entries(entering[s]);
      moving[s] = '0;
      held[s]   = '0;
      if (SP_BUILT[s]) begin
        moving[s] = smaller(waiting, lanes(s));
        held[s]   = waiting - moving[s];
      end
    end
    empty = (count == 5'd0);
  end

  // ==========================================================================
  // Next clock
  // ==========================================================================

  // The FIFO then holds count - 1 + moving entries, and the flit is refused
  // when count - 1 plus the lanes taken exceeds 17 or count - 1 plus the
  // entries waiting exceeds 18. Both tests read the count through
  // thresholds: count_above[t + OFFSET] is set while the FIFO holds more
  // than t entries. Each subport's own entries shift those thresholds, and
  // the other subports' entries then select one of them, so that no adder
  // stands between the count and the flag.
  //
  // An offered entry of another subport counts only if it will enter as io.
  // A CRC failure or refusal result of that subport also kills its held
  // entry, which then takes only its lane of this clock.
  localparam int OFFSET = 16;
  localparam int SPAN   = 40;

  logic [SPAN-1:0] count_above;

  always_comb begin
    for (int t = 0; t < SPAN; t++) begin
      count_above[t] = (t < OFFSET) || (int'(count) > t - OFFSET);
    end
  end

  // Thresholds shifted by a subport's own entries
  function automatic logic [SPAN-1:0] shifted(input logic [SPAN-1:0] above, input logic [3:0] own);
    logic [SPAN-1:0] result;
    for (int t = 0; t < SPAN; t++) begin
      result[t] = (t >= int'(own)) ? above[t - int'(own)] : 1'b1;
    end
    return result;
  endfunction

  // Contributions of the other subports to the entries waiting and to the
  // lanes taken in the next clock
  logic [3:0][3:0] other_waiting;
  logic [3:0][3:0] other_lanes;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      other_waiting[s] = '0;
      other_lanes[s]   = '0;
      for (int other = 0; other < 4; other++) begin
        if (SP_BUILT[other] && (other != s)) begin
          logic [2:0] kept;
          logic [2:0] number;

          kept   = offered_fail[other] ? 3'd0 : held[other];
          number = (offered_io[other] && !offered_fail[other]) ? entries(offered[other]) : 3'd0;
          other_waiting[s] = other_waiting[s] + {1'b0, moving[other]} + {1'b0, kept} + {1'b0, number};
          other_lanes[s]   = other_lanes[s] + {1'b0, moving[other]} + {1'b0, smaller(kept + number, lanes(other))};
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [SPAN-1:0] waiting_above;

      // count - 1 + own + k + 1 + other > 18: count > 18 - k - own - other
      waiting_above = shifted(count_above, {1'b0, moving[s]} + {1'b0, held[s]});
      for (int k = 0; k < 3; k++) begin
        logic [SPAN-1:0] lanes_above;
        logic            over_waiting;
        logic            over_lanes;

        // count - 1 + own lanes + other > 17: count > 18 - own - other
        lanes_above  = shifted(count_above, {1'b0, moving[s]} + {1'b0, smaller(held[s] + 3'(k + 1), lanes(s))});
        over_waiting = waiting_above[OFFSET + 18 - k - int'(other_waiting[s])];
        over_lanes   = lanes_above[OFFSET + 18 - int'(other_lanes[s])];
        room_low[s][k] = SP_BUILT[s] && !empty && (over_waiting || over_lanes);
      end
    end
  end

endmodule
