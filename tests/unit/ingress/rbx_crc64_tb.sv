// CRC-32 beat unit testbench

module rbx_crc64_tb;

  logic [31:0] crc_in;
  logic [63:0] data;
  logic [7:0]  keep;
  logic [31:0] crc_out;
  int          errors;

  rbx_crc64 dut (
    .crc_in  (crc_in),
    .data    (data),
    .keep    (keep),
    .crc_out (crc_out)
  );

  // reference: one bit at a time
  function automatic logic [31:0] serial_crc(input logic [31:0] crc, input byte unsigned bytes[$]);
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        crc = {1'b0, crc[31:1]} ^ (32'hEDB88320 & {32{crc[0] ^ bytes[i][b]}});
      end
    end
    return crc;
  endfunction

  // run a byte string through the unit, one beat at a time
  task automatic beat_crc(input byte unsigned bytes[$], output logic [31:0] result);
    logic [31:0] state;
    int count;
    state = 32'hFFFFFFFF;
    for (int base = 0; base < bytes.size(); base += 8) begin
      count = (bytes.size() - base > 8) ? 8 : bytes.size() - base;
      data = '0;
      for (int i = 0; i < count; i++) begin
        data[8*i +: 8] = bytes[base + i];
      end
      keep = 8'hFF >> (8 - count);
      crc_in = state;
      #1;
      state = crc_out;
    end
    result = state;
  endtask

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      if (errors < 10) $display("  %s: got %08h, expected %08h", name, got, want);
      errors++;
    end
  endtask


  initial begin
    byte unsigned text[$];
    byte unsigned frame[$];
    logic [31:0] result;
    logic [31:0] fcs;
    string s;
    int seed;
    errors = 0;
    seed = 1;
    if ($test$plusargs("corrupt")) begin
      $display("crc64: flipping one payload bit before each residue check");
    end

    // check the standard check string
    $display("crc64: check string 123456789");
    s = "123456789";
    text = {};
    foreach (s[i]) text.push_back(s[i]);
    beat_crc(text, result);
    check("123456789", ~result, 32'hCBF43926);

    // check a 43-byte sentence
    $display("crc64: 43-byte sentence");
    s = "The quick brown fox jumps over the lazy dog";
    text = {};
    foreach (s[i]) text.push_back(s[i]);
    beat_crc(text, result);
    check("quick brown fox", ~result, 32'h414FA339);

    // check empty-register behaviour on one zero byte
    $display("crc64: single zero byte");
    text = {8'h00};
    beat_crc(text, result);
    check("one zero byte", ~result, 32'hD202EF8D);

    // check the good-frame residue for every length from 60 to 75 bytes
    $display("crc64: residue of frames with their FCS, 64 to 79 bytes");
    for (int length = 60; length < 76; length++) begin
      frame = {};
      for (int i = 0; i < length; i++) frame.push_back(8'($urandom(seed + length * 131 + i)));
      beat_crc(frame, result);
      fcs = ~result;
      for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
      if ($test$plusargs("corrupt")) frame[length / 2] ^= 8'h10;
      beat_crc(frame, result);
      check($sformatf("residue length %0d", length + 4), result, 32'hDEBB20E3);
    end

    // compare every keep width against the serial reference
    $display("crc64: every keep width against a bit-serial reference, 2000 beats");
    for (int n = 0; n < 2000; n++) begin
      byte unsigned bytes[$];
      int count;
      bytes = {};
      count = 1 + (n % 8);
      crc_in = $urandom();
      data = {$urandom(), $urandom()};
      keep = 8'hFF >> (8 - count);
      for (int i = 0; i < count; i++) bytes.push_back(data[8*i +: 8]);
      #1;
      check($sformatf("random beat %0d keep %02h", n, keep), crc_out, serial_crc(crc_in, bytes));
    end

    if (errors == 0) begin
      $display("crc64: PASS");
    end else begin
      $display("crc64: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
