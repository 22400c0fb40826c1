// ============================================================================
// igr_mem_log.sv  Write log shared by the macro models and the bench
// ============================================================================

package igr_mem_log;

  typedef struct {
    longint      time_ps;
    string       instance_name;
    int          address;
    logic [63:0] data;
  } write_record_t;

  write_record_t writes[$];
  bit            enabled;

  function automatic void note_write(string instance_name, int address, logic [63:0] data);
    write_record_t record;
    if (!enabled) return;
    record.time_ps       = longint'($realtime * 1000.0);
    record.instance_name = instance_name;
    record.address       = address;
    record.data          = data;
    writes.push_back(record);
  endfunction

endpackage
