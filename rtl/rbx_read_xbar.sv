// Read crossbar from the buffers to the egress ports

module rbx_read_xbar
  import rbx_pkg::*;
#(
  parameter int RING_WORDS = 6,
  parameter int RING_START_WORDS = 3,
  parameter int LAN_WORDS = 5,
  parameter int LAN_START_WORDS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  // ring A buffer readers
  input  logic [2:0]        ring_a_rd_word_valid,
  input  logic [2:0][127:0] ring_a_rd_word,
  input  logic [2:0]        ring_a_rd_frame_valid,
  input  frame_meta_t [2:0] ring_a_rd_frame_meta,
  input  logic [2:0]        ring_a_rd_frame_shared,
  input  logic [2:0]        ring_a_rd_frame_half,
  output logic [2:0]        ring_a_rd_word_credit,
  output logic [2:0]        ring_a_rd_frame_credit,
  output logic [2:0]        ring_a_rd_frame_done,
  // ring B buffer readers
  input  logic [2:0]        ring_b_rd_word_valid,
  input  logic [2:0][127:0] ring_b_rd_word,
  input  logic [2:0]        ring_b_rd_frame_valid,
  input  frame_meta_t [2:0] ring_b_rd_frame_meta,
  input  logic [2:0]        ring_b_rd_frame_shared,
  input  logic [2:0]        ring_b_rd_frame_half,
  output logic [2:0]        ring_b_rd_word_credit,
  output logic [2:0]        ring_b_rd_frame_credit,
  output logic [2:0]        ring_b_rd_frame_done,
  // LAN A buffer readers
  input  logic [2:0]        lan_a_rd_word_valid,
  input  logic [2:0][127:0] lan_a_rd_word,
  input  logic [2:0]        lan_a_rd_frame_valid,
  input  frame_meta_t [2:0] lan_a_rd_frame_meta,
  input  logic [2:0]        lan_a_rd_frame_shared,
  input  logic [2:0]        lan_a_rd_frame_half,
  output logic [2:0]        lan_a_rd_word_credit,
  output logic [2:0]        lan_a_rd_frame_credit,
  output logic [2:0]        lan_a_rd_frame_done,
  // LAN B buffer readers
  input  logic [2:0]        lan_b_rd_word_valid,
  input  logic [2:0][127:0] lan_b_rd_word,
  input  logic [2:0]        lan_b_rd_frame_valid,
  input  frame_meta_t [2:0] lan_b_rd_frame_meta,
  input  logic [2:0]        lan_b_rd_frame_shared,
  input  logic [2:0]        lan_b_rd_frame_half,
  output logic [2:0]        lan_b_rd_word_credit,
  output logic [2:0]        lan_b_rd_frame_credit,
  output logic [2:0]        lan_b_rd_frame_done,
  // ring A egress sources
  output logic              ring_a_from_ring_b_s_valid,
  output logic [63:0]       ring_a_from_ring_b_s_data,
  output logic [7:0]        ring_a_from_ring_b_s_keep,
  output logic              ring_a_from_ring_b_s_first,
  output logic              ring_a_from_ring_b_s_last,
  output frame_meta_t       ring_a_from_ring_b_s_meta,
  input  logic              ring_a_from_ring_b_s_ready,
  input  logic              ring_a_from_ring_b_s_drop,
  output logic              ring_a_from_lan_a_s_valid,
  output logic [63:0]       ring_a_from_lan_a_s_data,
  output logic [7:0]        ring_a_from_lan_a_s_keep,
  output logic              ring_a_from_lan_a_s_first,
  output logic              ring_a_from_lan_a_s_last,
  output frame_meta_t       ring_a_from_lan_a_s_meta,
  input  logic              ring_a_from_lan_a_s_ready,
  input  logic              ring_a_from_lan_a_s_drop,
  output logic              ring_a_from_lan_b_s_valid,
  output logic [63:0]       ring_a_from_lan_b_s_data,
  output logic [7:0]        ring_a_from_lan_b_s_keep,
  output logic              ring_a_from_lan_b_s_first,
  output logic              ring_a_from_lan_b_s_last,
  output frame_meta_t       ring_a_from_lan_b_s_meta,
  input  logic              ring_a_from_lan_b_s_ready,
  input  logic              ring_a_from_lan_b_s_drop,
  // ring B egress sources
  output logic              ring_b_from_ring_a_s_valid,
  output logic [63:0]       ring_b_from_ring_a_s_data,
  output logic [7:0]        ring_b_from_ring_a_s_keep,
  output logic              ring_b_from_ring_a_s_first,
  output logic              ring_b_from_ring_a_s_last,
  output frame_meta_t       ring_b_from_ring_a_s_meta,
  input  logic              ring_b_from_ring_a_s_ready,
  input  logic              ring_b_from_ring_a_s_drop,
  output logic              ring_b_from_lan_a_s_valid,
  output logic [63:0]       ring_b_from_lan_a_s_data,
  output logic [7:0]        ring_b_from_lan_a_s_keep,
  output logic              ring_b_from_lan_a_s_first,
  output logic              ring_b_from_lan_a_s_last,
  output frame_meta_t       ring_b_from_lan_a_s_meta,
  input  logic              ring_b_from_lan_a_s_ready,
  input  logic              ring_b_from_lan_a_s_drop,
  output logic              ring_b_from_lan_b_s_valid,
  output logic [63:0]       ring_b_from_lan_b_s_data,
  output logic [7:0]        ring_b_from_lan_b_s_keep,
  output logic              ring_b_from_lan_b_s_first,
  output logic              ring_b_from_lan_b_s_last,
  output frame_meta_t       ring_b_from_lan_b_s_meta,
  input  logic              ring_b_from_lan_b_s_ready,
  input  logic              ring_b_from_lan_b_s_drop,
  // LAN A egress sources
  output logic              lan_a_from_ring_a_s_valid,
  output logic [63:0]       lan_a_from_ring_a_s_data,
  output logic [7:0]        lan_a_from_ring_a_s_keep,
  output logic              lan_a_from_ring_a_s_first,
  output logic              lan_a_from_ring_a_s_last,
  output frame_meta_t       lan_a_from_ring_a_s_meta,
  input  logic              lan_a_from_ring_a_s_ready,
  input  logic              lan_a_from_ring_a_s_drop,
  output logic              lan_a_from_ring_b_s_valid,
  output logic [63:0]       lan_a_from_ring_b_s_data,
  output logic [7:0]        lan_a_from_ring_b_s_keep,
  output logic              lan_a_from_ring_b_s_first,
  output logic              lan_a_from_ring_b_s_last,
  output frame_meta_t       lan_a_from_ring_b_s_meta,
  input  logic              lan_a_from_ring_b_s_ready,
  input  logic              lan_a_from_ring_b_s_drop,
  // LAN B egress sources
  output logic              lan_b_from_ring_a_s_valid,
  output logic [63:0]       lan_b_from_ring_a_s_data,
  output logic [7:0]        lan_b_from_ring_a_s_keep,
  output logic              lan_b_from_ring_a_s_first,
  output logic              lan_b_from_ring_a_s_last,
  output frame_meta_t       lan_b_from_ring_a_s_meta,
  input  logic              lan_b_from_ring_a_s_ready,
  input  logic              lan_b_from_ring_a_s_drop,
  output logic              lan_b_from_ring_b_s_valid,
  output logic [63:0]       lan_b_from_ring_b_s_data,
  output logic [7:0]        lan_b_from_ring_b_s_keep,
  output logic              lan_b_from_ring_b_s_first,
  output logic              lan_b_from_ring_b_s_last,
  output frame_meta_t       lan_b_from_ring_b_s_meta,
  input  logic              lan_b_from_ring_b_s_ready,
  input  logic              lan_b_from_ring_b_s_drop,
  // clock gate test enable
  input  logic              scan_en
);

  // one channel per reader, placed beside the egress that it feeds
  // Sizes follow the channel's rules, with D the longest wait for a slot and L the lag.
  // The three readers of a ring buffer take exactly what its ports give at line rate. Writes
  // then come every other cycle, so a refused reader is served in the next cycle (D = 1).
  // After an input gap, a lone lower half and the next frame's first beat are written in
  // two cycles running, and the start rule covers the lag that this can cause (L = 2):
  // 3 start words and 6 words.
  // Port B alone serves the two readers of a LAN buffer, and a refused reader is first in
  // turn in the next cycle whatever the writes (D = 1, L = 0): 2 start words and 5 words.
  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_ring_a_from_ring_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_b_rd_word_valid[2]),
    .word         (ring_b_rd_word[2]),
    .frame_valid  (ring_b_rd_frame_valid[2]),
    .frame_meta   (ring_b_rd_frame_meta[2]),
    .frame_shared (ring_b_rd_frame_shared[2]),
    .frame_half   (ring_b_rd_frame_half[2]),
    .word_credit  (ring_b_rd_word_credit[2]),
    .frame_credit (ring_b_rd_frame_credit[2]),
    .frame_done   (ring_b_rd_frame_done[2]),
    .s_valid      (ring_a_from_ring_b_s_valid),
    .s_data       (ring_a_from_ring_b_s_data),
    .s_keep       (ring_a_from_ring_b_s_keep),
    .s_first      (ring_a_from_ring_b_s_first),
    .s_last       (ring_a_from_ring_b_s_last),
    .s_meta       (ring_a_from_ring_b_s_meta),
    .s_ready      (ring_a_from_ring_b_s_ready),
    .s_drop       (ring_a_from_ring_b_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (LAN_WORDS),
    .START_WORDS (LAN_START_WORDS)
  ) u_ring_a_from_lan_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (lan_a_rd_word_valid[0]),
    .word         (lan_a_rd_word[0]),
    .frame_valid  (lan_a_rd_frame_valid[0]),
    .frame_meta   (lan_a_rd_frame_meta[0]),
    .frame_shared (lan_a_rd_frame_shared[0]),
    .frame_half   (lan_a_rd_frame_half[0]),
    .word_credit  (lan_a_rd_word_credit[0]),
    .frame_credit (lan_a_rd_frame_credit[0]),
    .frame_done   (lan_a_rd_frame_done[0]),
    .s_valid      (ring_a_from_lan_a_s_valid),
    .s_data       (ring_a_from_lan_a_s_data),
    .s_keep       (ring_a_from_lan_a_s_keep),
    .s_first      (ring_a_from_lan_a_s_first),
    .s_last       (ring_a_from_lan_a_s_last),
    .s_meta       (ring_a_from_lan_a_s_meta),
    .s_ready      (ring_a_from_lan_a_s_ready),
    .s_drop       (ring_a_from_lan_a_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (LAN_WORDS),
    .START_WORDS (LAN_START_WORDS)
  ) u_ring_a_from_lan_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (lan_b_rd_word_valid[0]),
    .word         (lan_b_rd_word[0]),
    .frame_valid  (lan_b_rd_frame_valid[0]),
    .frame_meta   (lan_b_rd_frame_meta[0]),
    .frame_shared (lan_b_rd_frame_shared[0]),
    .frame_half   (lan_b_rd_frame_half[0]),
    .word_credit  (lan_b_rd_word_credit[0]),
    .frame_credit (lan_b_rd_frame_credit[0]),
    .frame_done   (lan_b_rd_frame_done[0]),
    .s_valid      (ring_a_from_lan_b_s_valid),
    .s_data       (ring_a_from_lan_b_s_data),
    .s_keep       (ring_a_from_lan_b_s_keep),
    .s_first      (ring_a_from_lan_b_s_first),
    .s_last       (ring_a_from_lan_b_s_last),
    .s_meta       (ring_a_from_lan_b_s_meta),
    .s_ready      (ring_a_from_lan_b_s_ready),
    .s_drop       (ring_a_from_lan_b_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_ring_b_from_ring_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_a_rd_word_valid[2]),
    .word         (ring_a_rd_word[2]),
    .frame_valid  (ring_a_rd_frame_valid[2]),
    .frame_meta   (ring_a_rd_frame_meta[2]),
    .frame_shared (ring_a_rd_frame_shared[2]),
    .frame_half   (ring_a_rd_frame_half[2]),
    .word_credit  (ring_a_rd_word_credit[2]),
    .frame_credit (ring_a_rd_frame_credit[2]),
    .frame_done   (ring_a_rd_frame_done[2]),
    .s_valid      (ring_b_from_ring_a_s_valid),
    .s_data       (ring_b_from_ring_a_s_data),
    .s_keep       (ring_b_from_ring_a_s_keep),
    .s_first      (ring_b_from_ring_a_s_first),
    .s_last       (ring_b_from_ring_a_s_last),
    .s_meta       (ring_b_from_ring_a_s_meta),
    .s_ready      (ring_b_from_ring_a_s_ready),
    .s_drop       (ring_b_from_ring_a_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (LAN_WORDS),
    .START_WORDS (LAN_START_WORDS)
  ) u_ring_b_from_lan_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (lan_a_rd_word_valid[1]),
    .word         (lan_a_rd_word[1]),
    .frame_valid  (lan_a_rd_frame_valid[1]),
    .frame_meta   (lan_a_rd_frame_meta[1]),
    .frame_shared (lan_a_rd_frame_shared[1]),
    .frame_half   (lan_a_rd_frame_half[1]),
    .word_credit  (lan_a_rd_word_credit[1]),
    .frame_credit (lan_a_rd_frame_credit[1]),
    .frame_done   (lan_a_rd_frame_done[1]),
    .s_valid      (ring_b_from_lan_a_s_valid),
    .s_data       (ring_b_from_lan_a_s_data),
    .s_keep       (ring_b_from_lan_a_s_keep),
    .s_first      (ring_b_from_lan_a_s_first),
    .s_last       (ring_b_from_lan_a_s_last),
    .s_meta       (ring_b_from_lan_a_s_meta),
    .s_ready      (ring_b_from_lan_a_s_ready),
    .s_drop       (ring_b_from_lan_a_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (LAN_WORDS),
    .START_WORDS (LAN_START_WORDS)
  ) u_ring_b_from_lan_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (lan_b_rd_word_valid[1]),
    .word         (lan_b_rd_word[1]),
    .frame_valid  (lan_b_rd_frame_valid[1]),
    .frame_meta   (lan_b_rd_frame_meta[1]),
    .frame_shared (lan_b_rd_frame_shared[1]),
    .frame_half   (lan_b_rd_frame_half[1]),
    .word_credit  (lan_b_rd_word_credit[1]),
    .frame_credit (lan_b_rd_frame_credit[1]),
    .frame_done   (lan_b_rd_frame_done[1]),
    .s_valid      (ring_b_from_lan_b_s_valid),
    .s_data       (ring_b_from_lan_b_s_data),
    .s_keep       (ring_b_from_lan_b_s_keep),
    .s_first      (ring_b_from_lan_b_s_first),
    .s_last       (ring_b_from_lan_b_s_last),
    .s_meta       (ring_b_from_lan_b_s_meta),
    .s_ready      (ring_b_from_lan_b_s_ready),
    .s_drop       (ring_b_from_lan_b_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_lan_a_from_ring_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_a_rd_word_valid[0]),
    .word         (ring_a_rd_word[0]),
    .frame_valid  (ring_a_rd_frame_valid[0]),
    .frame_meta   (ring_a_rd_frame_meta[0]),
    .frame_shared (ring_a_rd_frame_shared[0]),
    .frame_half   (ring_a_rd_frame_half[0]),
    .word_credit  (ring_a_rd_word_credit[0]),
    .frame_credit (ring_a_rd_frame_credit[0]),
    .frame_done   (ring_a_rd_frame_done[0]),
    .s_valid      (lan_a_from_ring_a_s_valid),
    .s_data       (lan_a_from_ring_a_s_data),
    .s_keep       (lan_a_from_ring_a_s_keep),
    .s_first      (lan_a_from_ring_a_s_first),
    .s_last       (lan_a_from_ring_a_s_last),
    .s_meta       (lan_a_from_ring_a_s_meta),
    .s_ready      (lan_a_from_ring_a_s_ready),
    .s_drop       (lan_a_from_ring_a_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_lan_a_from_ring_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_b_rd_word_valid[0]),
    .word         (ring_b_rd_word[0]),
    .frame_valid  (ring_b_rd_frame_valid[0]),
    .frame_meta   (ring_b_rd_frame_meta[0]),
    .frame_shared (ring_b_rd_frame_shared[0]),
    .frame_half   (ring_b_rd_frame_half[0]),
    .word_credit  (ring_b_rd_word_credit[0]),
    .frame_credit (ring_b_rd_frame_credit[0]),
    .frame_done   (ring_b_rd_frame_done[0]),
    .s_valid      (lan_a_from_ring_b_s_valid),
    .s_data       (lan_a_from_ring_b_s_data),
    .s_keep       (lan_a_from_ring_b_s_keep),
    .s_first      (lan_a_from_ring_b_s_first),
    .s_last       (lan_a_from_ring_b_s_last),
    .s_meta       (lan_a_from_ring_b_s_meta),
    .s_ready      (lan_a_from_ring_b_s_ready),
    .s_drop       (lan_a_from_ring_b_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_lan_b_from_ring_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_a_rd_word_valid[1]),
    .word         (ring_a_rd_word[1]),
    .frame_valid  (ring_a_rd_frame_valid[1]),
    .frame_meta   (ring_a_rd_frame_meta[1]),
    .frame_shared (ring_a_rd_frame_shared[1]),
    .frame_half   (ring_a_rd_frame_half[1]),
    .word_credit  (ring_a_rd_word_credit[1]),
    .frame_credit (ring_a_rd_frame_credit[1]),
    .frame_done   (ring_a_rd_frame_done[1]),
    .s_valid      (lan_b_from_ring_a_s_valid),
    .s_data       (lan_b_from_ring_a_s_data),
    .s_keep       (lan_b_from_ring_a_s_keep),
    .s_first      (lan_b_from_ring_a_s_first),
    .s_last       (lan_b_from_ring_a_s_last),
    .s_meta       (lan_b_from_ring_a_s_meta),
    .s_ready      (lan_b_from_ring_a_s_ready),
    .s_drop       (lan_b_from_ring_a_s_drop),
    .scan_en      (scan_en)
  );

  rbx_xbar_channel #(
    .WORDS       (RING_WORDS),
    .START_WORDS (RING_START_WORDS)
  ) u_lan_b_from_ring_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .word_valid   (ring_b_rd_word_valid[1]),
    .word         (ring_b_rd_word[1]),
    .frame_valid  (ring_b_rd_frame_valid[1]),
    .frame_meta   (ring_b_rd_frame_meta[1]),
    .frame_shared (ring_b_rd_frame_shared[1]),
    .frame_half   (ring_b_rd_frame_half[1]),
    .word_credit  (ring_b_rd_word_credit[1]),
    .frame_credit (ring_b_rd_frame_credit[1]),
    .frame_done   (ring_b_rd_frame_done[1]),
    .s_valid      (lan_b_from_ring_b_s_valid),
    .s_data       (lan_b_from_ring_b_s_data),
    .s_keep       (lan_b_from_ring_b_s_keep),
    .s_first      (lan_b_from_ring_b_s_first),
    .s_last       (lan_b_from_ring_b_s_last),
    .s_meta       (lan_b_from_ring_b_s_meta),
    .s_ready      (lan_b_from_ring_b_s_ready),
    .s_drop       (lan_b_from_ring_b_s_drop),
    .scan_en      (scan_en)
  );

  // LAN buffers have no third reader
  assign lan_a_rd_word_credit[2] = 1'b0;
  assign lan_a_rd_frame_credit[2] = 1'b0;
  assign lan_a_rd_frame_done[2] = 1'b0;
  assign lan_b_rd_word_credit[2] = 1'b0;
  assign lan_b_rd_frame_credit[2] = 1'b0;
  assign lan_b_rd_frame_done[2] = 1'b0;

endmodule
