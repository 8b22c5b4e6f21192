// Ethernet CRC-32 over one 64-bit beat

module rbx_crc64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [7:0]  keep,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  typedef logic [31:0][63:0] fold_matrix_t;

  // fold eight bytes into a zero register, bit 0 of each byte first
  function automatic logic [31:0] fold_bytes(input logic [63:0] bytes);
    logic [31:0] state;
    state = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      state = {1'b0, state[31:1]} ^ (POLY & {32{state[0] ^ bytes[bit_index]}});
    end
    return state;
  endfunction

  // list, per register bit, the beat bits that reach it
  function automatic fold_matrix_t fold_matrix();
    fold_matrix_t matrix;
    logic [31:0] column;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = fold_bytes(64'h1 << bit_index);
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        matrix[crc_bit][bit_index] = column[crc_bit];
      end
    end
    return matrix;
  endfunction

  localparam fold_matrix_t FOLD = fold_matrix();

  logic [7:0]  gap;
  logic [63:0] mixed;
  logic [63:0] aligned;
  logic [31:0] carry;

  // find the number of unused bytes from the last kept one
  // keep is a run from bit 0, so one gate per case is enough.
  always_comb begin
    gap[0] = keep[7];
    for (int unused = 1; unused < 8; unused++) begin
      gap[unused] = keep[7 - unused] & ~keep[8 - unused];
    end
  end

  // merge the register into the first four bytes
  assign mixed = data ^ {32'h0, crc_in};

  // move a short beat to the top of the word
  // Zero bytes folded into a zero register leave it zero, so the leading gap costs nothing.
  // Register bytes beyond a beat of fewer than four bytes are never merged and only shift down.
  always_comb begin
    aligned = '0;
    carry = '0;
    for (int unused = 0; unused < 8; unused++) begin
      aligned = aligned | ({64{gap[unused]}} & (mixed << (8 * unused)));
      if (unused > 4) begin
        carry = carry | ({32{gap[unused]}} & (crc_in >> (8 * (8 - unused))));
      end
    end
  end

  // fold the aligned beat with one balanced XOR tree per bit
  always_comb begin
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      crc_out[crc_bit] = (^(aligned & FOLD[crc_bit])) ^ carry[crc_bit];
    end
  end

endmodule
