package dbp_fault_pkg;

  bit    fault_on    = 1'b0;
  string fault_inst  = "";      // part of the macro instance path
  int    fault_addr  = 0;       // word address
  int    fault_bit   = 0;       // bit of the word
  bit    fault_value = 1'b0;    // stuck-at value of that bit

  // Fault placed at this macro and word
  function automatic bit fault_hits(string scope, int addr);
    int scope_len;
    int part_len;
    if (!fault_on || addr != fault_addr)
      return 1'b0;
    scope_len = scope.len();
    part_len  = fault_inst.len();
    for (int start = 0; start + part_len <= scope_len; start++) begin
      if (scope.substr(start, start + part_len - 1) == fault_inst)
        return 1'b1;
    end
    return part_len == 0;
  endfunction

endpackage
