// ============================================================================
// sic_fault_pkg.sv  Stuck-bit fault selection for memory models
// ============================================================================

package sic_fault_pkg;

  // Selected fault
  bit    stuck_enable   = 1'b0;
  string stuck_instance = "";
  int    stuck_address  = 0;
  int    stuck_bit      = 0;
  bit    stuck_value    = 1'b0;

  // Second cell on the same bit of the same memory. A model compares one
  // address, so the two cells trade places after each access of the armed
  // one. That keeps both faulty in every ascending march element, provided
  // the lower address is armed first.
  bit    second_enable  = 1'b0;
  int    second_address = 0;
  bit    second_value   = 1'b0;

  // Reads that returned the forced bit, and the instance that gave them
  int    stuck_reads    = 0;
  string stuck_path     = "";

  // An instance path in one spelling for RTL and netlists: a netlist writes
  // flattened names with '/' and escapes them, and a flattened gate-level
  // netlist may prefix a macro instance with "u_". Each '/' becomes '.',
  // escapes and blanks go, and so does a leading "u_" of each name.
  function automatic string path_key(string path);
    string key;
    bit    start;
    key = "";
    start = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "\\" || path[i] == " ")
        continue;
      if (start && path[i] == "u" && i + 1 < path.len() && path[i + 1] == "_") begin
        i++;
        start = 1'b0;
        continue;
      end
      if (path[i] == "/" || path[i] == ".") begin
        key = {key, "."};
        start = 1'b1;
      end else begin
        key = {key, path.substr(i, i)};
        start = 1'b0;
      end
    end
    return key;
  endfunction

  // True when the last names of path equal the selected instance name
  function automatic bit stuck_selects(string path);
    string path_name;
    string selected;
    int    path_length;
    int    name_length;
    path_name = path_key(path);
    selected = path_key(stuck_instance);
    path_length = path_name.len();
    name_length = selected.len();
    if (!stuck_enable || name_length == 0 || name_length > path_length)
      return 1'b0;
    if (name_length < path_length && path_name[path_length - name_length - 1] != ".")
      return 1'b0;
    return path_name.substr(path_length - name_length, path_length - 1) == selected;
  endfunction

  // Symbol-buffer reads of each partition, counted by the memory models and
  // cleared by the testbench
  int    buffer_reads[4];

  // Partition of a model instance from its path, -1 outside the partitions
  function automatic int buffer_part(string path);
    string key;
    key = path_key(path);
    for (int i = 0; i + 8 < key.len(); i++)
      if (key.substr(i, i + 6) == "g_part[" && key[i + 8] == "]" && key[i + 7] >= "0" && key[i + 7] <= "3")
        return key[i + 7] - "0";
    return -1;
  endfunction

  // Count a read that returned the forced bit, then arm the other cell
  function automatic void stuck_note(string path);
    int address;
    bit value;
    stuck_reads++;
    stuck_path = path;
    if (second_enable) begin
      address = stuck_address;
      value = stuck_value;
      stuck_address = second_address;
      stuck_value = second_value;
      second_address = address;
      second_value = value;
    end
  endfunction

endpackage
