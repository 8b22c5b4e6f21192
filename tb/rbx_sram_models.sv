// SRAM macro models with a switchable cell fault
`timescale 1ns/1ps

// Fault switch. The bench names the faulty SRAMs by a part of their instance path, for example
// "u_buffer_ring_a.g_sram[2]". Every read of the fault address in a named SRAM then returns the
// fault bit stuck at its value, while writes and write-through data are as in a good macro.
package rbx_sram_fault_pkg;

  string fault_paths[$];
  int    fault_address = 8'hA5;
  int    fault_bit = 5;
  bit    fault_value = 1'b1;

  // instance paths of a flattened netlist keep the RTL names, escaped
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    end
    return plain;
  endfunction

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic bit is_faulty(string path);
    foreach (fault_paths[i]) begin
      if (path_has(path, fault_paths[i])) return 1;
    end
    return 0;
  endfunction

endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  import rbx_sram_fault_pkg::*;

  logic [31:0] cells [256];
  logic        a_clock;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic        b_clock;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;
  string       path;

  initial path = plain_path($sformatf("%m"));

  // A port: the BIST pins, clock included, take over while A_BIST_EN is high
  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_write = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  assign a_read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // B port: the BIST pins, clock included, take over while B_BIST_EN is high
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_write = B_BIST_EN ? (B_BIST_MEN & B_BIST_WEN) : (B_MEN & B_WEN);
  assign b_read = B_BIST_EN ? (B_BIST_MEN & B_BIST_REN) : (B_MEN & B_REN);
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // a read sees the stuck cell, a write-through the data being written
  function automatic logic [31:0] stored(logic [7:0] address);
    logic [31:0] word;
    word = cells[address];
    if (fault_paths.size() != 0 && int'(address) == fault_address && is_faulty(path)) word[fault_bit] = fault_value;
    return word;
  endfunction

  always @(posedge a_clock) begin
    if (a_write) begin
      cells[a_address] <= (cells[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) A_DOUT <= (cells[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_read) begin
      A_DOUT <= stored(a_address);
    end
  end

  always @(posedge b_clock) begin
    if (b_write) begin
      cells[b_address] <= (cells[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read) B_DOUT <= (cells[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_read) begin
      B_DOUT <= stored(b_address);
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  import rbx_sram_fault_pkg::*;

  logic [63:0] cells [256];
  logic        a_clock;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [63:0] a_data;
  logic [63:0] a_mask;
  string       path;

  initial path = plain_path($sformatf("%m"));

  // A port: the BIST pins, clock included, take over while A_BIST_EN is high
  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_write = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  assign a_read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // a read sees the stuck cell, a write-through the data being written
  function automatic logic [63:0] stored(logic [7:0] address);
    logic [63:0] word;
    word = cells[address];
    if (fault_paths.size() != 0 && int'(address) == fault_address && is_faulty(path)) word[fault_bit] = fault_value;
    return word;
  endfunction

  always @(posedge a_clock) begin
    if (a_write) begin
      cells[a_address] <= (cells[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read) A_DOUT <= (cells[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_read) begin
      A_DOUT <= stored(a_address);
    end
  end

endmodule
