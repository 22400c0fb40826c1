// ============================================================================
// igr_mem_log.sv  Access log shared by the macro models and the bench
// ============================================================================

package igr_mem_log;

  typedef struct {
    longint      time_ps;
    string       instance_name;
    int          address;
    logic [63:0] data;
  } write_record_t;

  typedef struct {
    longint      time_ps;
    bit          read;
    logic [63:0] data;
  } access_record_t;

  write_record_t  writes[$];
  access_record_t accesses[$];
  bit             enabled;

  // The simulator reads $realtime as whole ns inside a product, so the time
  // is taken into a real first.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic void note_access(bit read, logic [63:0] data);
    access_record_t record;
    record.time_ps = now_ps();
    record.read    = read;
    record.data    = data;
    accesses.push_back(record);
  endfunction

  function automatic void note_write(string instance_name, int address, logic [63:0] data);
    write_record_t record;
    if (!enabled) return;
    record.time_ps       = now_ps();
    record.instance_name = instance_name;
    record.address       = address;
    record.data          = data;
    writes.push_back(record);
    note_access(1'b0, data);
  endfunction

  function automatic void note_read(logic [63:0] data);
    if (!enabled) return;
    note_access(1'b1, data);
  endfunction

endpackage
