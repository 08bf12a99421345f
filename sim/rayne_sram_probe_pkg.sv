// ============================================================================
// rayne_sram_probe_pkg.sv  Testbench probes of the SRAM macro models
// ============================================================================

package rayne_sram_probe_pkg;

  localparam int MACROS = 9;

  // ==========================================================================
  // Instances
  // ==========================================================================

  int         instances [MACROS] = '{default: 0};
  longint     enables   [MACROS] = '{default: 0};
  longint     writes    [MACROS] = '{default: 0};

  // A macro is known by the generate block around it, which keeps its name
  // in the RTL and in the flat netlist
  function automatic string place_of(int macro);
    if (macro < 6)
      return $sformatf("g_tlb_way[%0d]", macro);
    return $sformatf("g_config_way[%0d]", macro - 6);
  endfunction

  function automatic bit holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Called once by every model instance, which keeps the number it gets.
  // An instance outside the nine places gets -1 and is never probed.
  function automatic int register(string path);
    for (int m = 0; m < MACROS; m++)
      if (holds(path, place_of(m))) begin
        instances[m]++;
        return m;
      end
    return -1;
  endfunction

  function automatic bit all_registered();
    foreach (instances[m])
      if (instances[m] != 1)
        return 0;
    return 1;
  endfunction

  function automatic longint enable_count(int macro);
    return enables[macro];
  endfunction

  function automatic longint write_count(int macro);
    return writes[macro];
  endfunction

  // ==========================================================================
  // Upsets and stuck bit
  // ==========================================================================

  // An upset inverts bits of one stored word until the word is written again
  bit [255:0] upsets [MACROS][int];

  int         stuck_macro   = -1;
  int         stuck_address = 0;
  int         stuck_bit     = 0;
  bit         stuck_value   = 0;

  function automatic void flip(int macro, int address, int codeword, bit [63:0] mask);
    bit [255:0] word_mask = 256'(mask) << (64 * codeword);
    if (upsets[macro].exists(address))
      word_mask ^= upsets[macro][address];
    if (word_mask == '0)
      upsets[macro].delete(address);
    else
      upsets[macro][address] = word_mask;
  endfunction

  function automatic void clear_upsets();
    foreach (upsets[m])
      upsets[m].delete();
  endfunction

  function automatic void stick(int macro, int address, int bit_index, bit value);
    stuck_macro   = macro;
    stuck_address = address;
    stuck_bit     = bit_index;
    stuck_value   = value;
  endfunction

  function automatic void unstick();
    stuck_macro = -1;
  endfunction

  // ==========================================================================
  // Model side
  // ==========================================================================

  function automatic logic [255:0] seen(int macro, int address, logic [255:0] word);
    logic [255:0] result = word;
    if (macro < 0)
      return result;
    if (upsets[macro].exists(address))
      result ^= upsets[macro][address];
    if (macro == stuck_macro && address == stuck_address)
      result[stuck_bit] = stuck_value;
    return result;
  endfunction

  function automatic void written(int macro, int address);
    if (macro < 0)
      return;
    writes[macro]++;
    if (upsets[macro].exists(address))
      upsets[macro].delete(address);
  endfunction

  function automatic void enabled(int macro);
    if (macro >= 0)
      enables[macro]++;
  endfunction

endpackage
