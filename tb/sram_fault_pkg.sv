// ----------------------------------------------------------------------------
// sram_fault_pkg.sv  Stuck-at cells chosen for the BIST fault run
// ----------------------------------------------------------------------------

// Memories are numbered as the BIST_RESULT bits: buffers 0 to 7, then the
// correction and shape tables.
package sram_fault_pkg;

  localparam int MEMORIES = 10;

  bit [MEMORIES-1:0]   armed = '0;
  int                  address [MEMORIES];
  int                  index [MEMORIES];
  bit                  value [MEMORIES];
  int                  reads [MEMORIES];
  bit [MEMORIES-1:0]   sites = '0;
  int                  unknown = 0;

  function automatic int memory_number(string path);
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 8) == "u_buffer[" && path.getc(i + 10) == "]")
        return path.getc(i + 9) - "0";
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_correction")
        return 8;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_shape")
        return 9;
    return -1;
  endfunction

  function automatic int enroll(string path);
    int number;
    number = memory_number(path);
    if (number >= 0 && number < MEMORIES)
      sites[number] = 1'b1;
    else
      unknown++;
    return number;
  endfunction

  function automatic string memory_name(int number);
    if (number < 8)
      return $sformatf("buffer %0d", number);
    return (number == 8) ? "correction table" : "shape table";
  endfunction

  function automatic void arm(int number, int word, int bit_index, bit stuck_value);
    address[number] = word;
    index[number]   = bit_index;
    value[number]   = stuck_value;
    reads[number]   = 0;
    armed[number]   = 1'b1;
  endfunction

  function automatic void disarm();
    armed = '0;
  endfunction

endpackage
