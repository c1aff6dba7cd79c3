// Column masks of the extended Hamming code that protects one lane word.
package frb_secded_pkg;

  import frb_pkg::*;

  localparam int SYNDROME_BITS = CHECK_BITS - 1;

  // Data bit i sits at the i-th code position from 3 to 127 that is not a power of two.
  function automatic logic [SYNDROME_BITS-1:0] data_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < 2 ** SYNDROME_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return SYNDROME_BITS'(position);
        end
        count++;
      end
    end
    return '0;
  endfunction

  function automatic logic [LANE_BITS-1:0] check_cover(logic [2:0] check);
    logic [LANE_BITS-1:0] covered;
    for (int index = 0; index < LANE_BITS; index++) begin
      covered[index] = data_position(index)[check];
    end
    return covered;
  endfunction

  // Data bits that the overall parity covers once the check bits are folded in
  function automatic logic [LANE_BITS-1:0] parity_cover();
    logic [LANE_BITS-1:0] covered;
    for (int index = 0; index < LANE_BITS; index++) begin
      covered[index] = !(^data_position(index));
    end
    return covered;
  endfunction

  function automatic logic [SYNDROME_BITS*LANE_BITS-1:0] position_table();
    logic [SYNDROME_BITS*LANE_BITS-1:0] table_bits;
    for (int index = 0; index < LANE_BITS; index++) begin
      table_bits[index*SYNDROME_BITS +: SYNDROME_BITS] = data_position(index);
    end
    return table_bits;
  endfunction

  function automatic logic [SYNDROME_BITS*LANE_BITS-1:0] cover_table();
    logic [SYNDROME_BITS*LANE_BITS-1:0] table_bits;
    for (int check = 0; check < SYNDROME_BITS; check++) begin
      table_bits[check*LANE_BITS +: LANE_BITS] = check_cover(3'(check));
    end
    return table_bits;
  endfunction

  // Tables fixed at elaboration, so that simulation does not search for positions every cycle
  localparam logic [SYNDROME_BITS*LANE_BITS-1:0] POSITIONS = position_table();
  localparam logic [SYNDROME_BITS*LANE_BITS-1:0] COVERS = cover_table();
  localparam logic [LANE_BITS-1:0] PARITY_COVER = parity_cover();

endpackage
