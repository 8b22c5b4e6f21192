// Ethernet CRC-32 over one 64-bit beat

module rbx_crc64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [7:0]  keep,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // fold whole bytes into the register, bit 0 of each byte first
  function automatic logic [31:0] fold_bytes(input logic [31:0] crc, input logic [63:0] bytes);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      state = {1'b0, state[31:1]} ^ (POLY & {32{state[0] ^ bytes[bit_index]}});
    end
    return state;
  endfunction

  // run the register backwards over zero bits
  function automatic logic [31:0] unwind_zeros(input logic [31:0] crc, input int bits);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      state = {state[30:0] ^ (POLY[30:0] & {31{state[31]}}), state[31]};
    end
    return state;
  endfunction

  logic [7:0][31:0] start_state;
  logic [7:0][63:0] aligned_data;
  logic [31:0]      selected_state;
  logic [63:0]      selected_data;

  // align a short beat to the top and run the register back over the zero bytes below it
  // A short last beat then costs one 8:1 mux in front of the full-beat XOR network
  // instead of a chain of byte stages, because zero bytes after an unwind restore the register.
  always_comb begin
    for (int gap = 0; gap < 8; gap++) begin
      start_state[gap] = unwind_zeros(crc_in, 8 * gap);
      aligned_data[gap] = data << (8 * gap);
    end
  end

  // select by the number of unused bytes
  always_comb begin
    selected_state = start_state[0];
    selected_data = aligned_data[0];
    for (int gap = 1; gap < 8; gap++) begin
      if (keep == (8'hFF >> gap)) begin
        selected_state = start_state[gap];
        selected_data = aligned_data[gap];
      end
    end
  end

  assign crc_out = fold_bytes(selected_state, selected_data);

endmodule
