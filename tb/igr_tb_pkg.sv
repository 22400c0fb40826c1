// ============================================================================
// igr_tb_pkg.sv  Flit builder, CRCs and settings for the bench
// ============================================================================

package igr_tb_pkg;

  import igr_pkg::*;

  // ==========================================================================
  // Kinds and settings
  // ==========================================================================

  typedef enum int {
    KIND_CACHE,
    KIND_MEM,
    KIND_IO,
    KIND_CONFIG,
    KIND_NULL,
    KIND_UNKNOWN
  } kind_t;

  typedef struct {
    logic [1:0] bif;
    logic [3:0] wide;
    int         part     [4];
    int         cm_allot [4];
    int         io_allot [4];
  } setting_t;

  localparam logic [15:0] VENDOR  = 16'hABCD;
  localparam int          FRAMERS = 2;

  function automatic setting_t default_setting();
    setting_t setting;
    setting.bif  = BIF_X16;
    setting.wide = 4'b0000;
    for (int s = 0; s < 4; s++) begin
      setting.part[s]     = 0;
      setting.cm_allot[s] = 0;
      setting.io_allot[s] = 0;
    end
    setting.part[0]     = 8;
    setting.cm_allot[0] = 256;
    setting.io_allot[0] = 16;
    return setting;
  endfunction

  // Quarters owned by subport s (0 when absent)
  function automatic int sub_width(input logic [1:0] bif, input int s);
    case (bif)
      BIF_X16:  return (s == 0) ? 4 : 0;
      BIF_2X8:  return (s == 0 || s == 2) ? 2 : 0;
      BIF_X8X4: return (s == 0) ? 2 : (s == 1) ? 0 : 1;
      default:  return 1;
    endcase
  endfunction

  function automatic int entries_per_flit(input setting_t setting, input int s);
    return setting.wide[s] ? 8 : 2;
  endfunction

  function automatic int part_base(input setting_t setting, input int s);
    int base;
    base = 0;
    for (int k = 0; k < s; k++) base += setting.part[k];
    return base;
  endfunction

  // Fields of a subport absent from the bifurcation are held as zero
  function automatic setting_t held_setting(input setting_t setting);
    setting_t held;
    held = setting;
    for (int s = 0; s < 4; s++) begin
      if (sub_width(setting.bif, s) == 0) begin
        held.wide[s]     = 1'b0;
        held.part[s]     = 0;
        held.cm_allot[s] = 0;
        held.io_allot[s] = 0;
      end
    end
    return held;
  endfunction

  function automatic bit setting_legal(input setting_t setting);
    setting_t held;
    int       part_sum;
    int       io_sum;
    int       n;
    held     = held_setting(setting);
    part_sum = 0;
    io_sum   = 0;
    if (!bif_supported(held.bif, FRAMERS)) return 0;
    for (int s = 0; s < 4; s++) begin
      n = entries_per_flit(held, s);
      if (sub_width(held.bif, s) != 0 && (held.part[s] < 1 || held.part[s] > 8)) return 0;
      if (held.cm_allot[s] * n > 128 * sub_width(held.bif, s)) return 0;
      if (held.io_allot[s] * n > held.part[s] * 8) return 0;
      part_sum += held.part[s];
      io_sum   += held.io_allot[s] * n;
    end
    return part_sum <= 8 && io_sum <= 32;
  endfunction

  function automatic bit sub_affected(input setting_t now, input setting_t next, input int s);
    setting_t held;
    held = held_setting(next);
    if (now.bif != held.bif) return 1;
    if (sub_width(now.bif, s) == 0) return 0;
    return now.wide[s] != held.wide[s] || now.part[s] != held.part[s] ||
           part_base(now, s) != part_base(held, s) ||
           now.cm_allot[s] != held.cm_allot[s] || now.io_allot[s] != held.io_allot[s];
  endfunction

  // ==========================================================================
  // CRCs
  // ==========================================================================

  function automatic logic [15:0] crc16(input logic [7:0] bytes [256], input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[15] ^ bytes[i][b];
        crc      = {crc[14:0], 1'b0};
        if (feedback) crc ^= 16'hF053;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] crc64(input logic [7:0] bytes [256], input int count);
    logic [63:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[63] ^ bytes[i][b];
        crc      = {crc[62:0], 1'b0};
        if (feedback) crc ^= 64'h42F0E1EBA9EA3693;
      end
    end
    return crc;
  endfunction

  // ==========================================================================
  // Flit
  // ==========================================================================

  class flit_c;
    int          seq;
    int          sub;
    kind_t       kind;
    bit          wide;
    int          length;
    int          n;
    logic [7:0]  bytes [256];

    // Transmission control
    int          corrupt_left;
    int          corrupt_pos [$];
    logic [15:0] pid_swap;
    bit          charged;
    bit          replay_first;
    bit          lone;
    bit          open;
    int          delivered;

    // Scoreboard state
    int          epoch;
    bit          optional;
    logic [7:0]  got;
    int          base;
    int          width;
    int          rotation;
    longint      first_edge;
    longint      last_edge;
    longint      entry_edge [8];

    function new();
      seq          = 0;
      sub          = 0;
      kind         = KIND_NULL;
      wide         = 0;
      length       = 68;
      n            = 2;
      corrupt_left = 0;
      pid_swap     = '0;
      charged      = 0;
      replay_first = 0;
      lone         = 0;
      open         = 0;
      delivered    = 0;
      epoch        = 0;
      optional     = 0;
      got          = '0;
      base         = 0;
      width        = 1;
      rotation     = -1;
      first_edge   = 0;
      last_edge    = 0;
      for (int i = 0; i < 256; i++) bytes[i] = '0;
      for (int e = 0; e < 8; e++) entry_edge[e] = 0;
    endfunction

    function int payload_bytes();
      return wide ? 240 : 64;
    endfunction

    // Flit byte that completes entry e
    function int entry_last_byte(input int e);
      int last;
      last = 32 * e + 33;
      if (last > payload_bytes() + 1) last = payload_bytes() + 1;
      return last;
    endfunction

    function logic [255:0] entry(input int e);
      logic [255:0] data;
      int           index;
      data = '0;
      for (int i = 0; i < 32; i++) begin
        index = 32 * e + i;
        if (index < payload_bytes()) data[8*i +: 8] = bytes[2 + index];
      end
      return data;
    endfunction

    function void seal();
      logic [15:0] crc_short;
      logic [63:0] crc_long;
      if (wide) begin
        crc_long = crc64(bytes, 242);
        for (int i = 0; i < 8; i++) bytes[242 + i] = crc_long[63 - 8*i -: 8];
      end else begin
        crc_short = crc16(bytes, 66);
        bytes[66] = crc_short[15:8];
        bytes[67] = crc_short[7:0];
      end
    endfunction

    // Word as sent on one transmission
    function void sent_copy(input bit corrupt, output logic [7:0] copy [256]);
      copy = bytes;
      if (!corrupt) return;
      if (pid_swap != 16'h0000) begin
        copy[0] = pid_swap[15:8];
        copy[1] = pid_swap[7:0];
      end
      foreach (corrupt_pos[i]) copy[corrupt_pos[i]] ^= 8'h5A;
    endfunction
  endclass

  function automatic logic [15:0] kind_pid(input kind_t kind);
    case (kind)
      KIND_CACHE:  return PID_CACHE;
      KIND_MEM:    return PID_MEM;
      KIND_IO:     return PID_IO;
      KIND_CONFIG: return PID_IO;
      KIND_NULL:   return PID_NULL;
      default:     return 16'h1234;
    endcase
  endfunction

  // Tagged payload: entry bytes 0 to 3 carry subport, entry and sequence
  function automatic flit_c make_flit(input int s, input kind_t kind, input bit wide, input int seq);
    flit_c       flit;
    logic [15:0] pid;
    int          index;
    flit        = new();
    flit.seq    = seq;
    flit.sub    = s;
    flit.kind   = kind;
    flit.wide   = wide;
    flit.length = wide ? 256 : 68;
    flit.n      = wide ? 8 : 2;
    pid         = kind_pid(kind);
    flit.bytes[0] = pid[15:8];
    flit.bytes[1] = pid[7:0];
    for (int i = 2; i < flit.length; i++) flit.bytes[i] = 8'($urandom);
    if (kind != KIND_NULL && kind != KIND_UNKNOWN) begin
      for (int e = 0; e < flit.n; e++) begin
        index = 2 + 32 * e;
        flit.bytes[index]     = {2'b10, 2'(s), 3'(e), 1'b0};
        flit.bytes[index + 1] = 8'(seq >> 16);
        flit.bytes[index + 2] = 8'(seq >> 8);
        flit.bytes[index + 3] = 8'(seq);
      end
    end
    flit.seal();
    return flit;
  endfunction

  function automatic flit_c make_config(input int s, input bit wide, input int seq, input setting_t setting);
    flit_c flit;
    flit = make_flit(s, KIND_CONFIG, wide, seq);
    for (int i = 2; i < 2 + flit.payload_bytes(); i++) flit.bytes[i] = '0;
    flit.bytes[2 + 0]  = 8'h74;
    flit.bytes[2 + 7]  = 8'h7F;
    flit.bytes[2 + 10] = VENDOR[15:8];
    flit.bytes[2 + 11] = VENDOR[7:0];
    flit.bytes[2 + 16] = {6'b0, setting.bif};
    flit.bytes[2 + 17] = {4'b0, setting.wide};
    for (int k = 0; k < 4; k++) begin
      flit.bytes[2 + 18 + k] = 8'(setting.part[k]);
      flit.bytes[2 + 22 + k] = 8'(setting.cm_allot[k]);
      flit.bytes[2 + 26 + k] = 8'(setting.io_allot[k]);
    end
    flit.seal();
    return flit;
  endfunction

endpackage
