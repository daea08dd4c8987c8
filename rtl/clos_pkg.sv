// Sizes, limits and pointer reset values of the scheduler
package clos_pkg;

  // Two classes come nearest the planned cell count (see the specification's size table)
  parameter int CLASSES = 2;
  parameter int COUNT_BITS = 14;

  // width that holds 0..value, at least one bit
  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value)
      bits = bits + 1;
    return bits;
  endfunction

  // starvation guard
  parameter int STARVE_LIMIT = 3;
  parameter int STARVE_BITS = bits_for(STARVE_LIMIT);

  // one-hot to index
  function automatic logic [2:0] onehot_index(logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++)
      index = index | (onehot[k] ? 3'(k) : 3'd0);
    return index;
  endfunction

  // Pointer reset values, chosen on the reference model over the loads of the pointer study
  function automatic logic [2:0] rotation_reset(int i);
    return 3'd0;
  endfunction

  function automatic logic [2:0] om_ptr_reset(int i, int h);
    return 3'd0;
  endfunction

  function automatic logic [2:0] cm_ptr_reset(int r, int j);
    return 3'd0;
  endfunction

endpackage
