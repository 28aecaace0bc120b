package dbp_fault_pkg;

  // STUCK CELL
  bit    fault_on    = 1'b0;
  string fault_inst  = "";      // part of the macro instance path
  int    fault_addr  = 0;       // word address
  int    fault_bit   = 0;       // bit of the word
  bit    fault_value = 1'b0;    // stuck-at value of that bit

  // STUCK WRITE-MASK PIN
  bit    mask_fault_on    = 1'b0;
  string mask_fault_inst  = "";     // part of the macro instance path
  int    mask_fault_bit   = 0;      // bit of wmask_in
  bit    mask_fault_value = 1'b0;   // stuck-at value of that pin

  // Instance path contains the given part, and an empty part names every macro
  function automatic bit scope_has(string scope, string part);
    int scope_len;
    int part_len;
    scope_len = scope.len();
    part_len  = part.len();
    for (int start = 0; start + part_len <= scope_len; start++) begin
      if (scope.substr(start, start + part_len - 1) == part)
        return 1'b1;
    end
    return part_len == 0;
  endfunction

  // Fault placed at this macro and word
  function automatic bit fault_hits(string scope, int addr);
    if (!fault_on || addr != fault_addr)
      return 1'b0;
    return scope_has(scope, fault_inst);
  endfunction

  // Mask pin fault placed at this macro
  function automatic bit mask_fault_hits(string scope);
    if (!mask_fault_on)
      return 1'b0;
    return scope_has(scope, mask_fault_inst);
  endfunction

endpackage
