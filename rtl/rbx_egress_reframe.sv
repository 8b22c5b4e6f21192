// Egress tag and trailer swap

module rbx_egress_reframe
  import rbx_pkg::*;
#(
  parameter bit         RING   = 1'b1,
  parameter logic [3:0] LAN_ID = LAN_ID_A
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic [2:0]  netid,
  // beats taken from the chosen source
  input  logic        take,
  input  logic        start,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_first,
  input  logic        in_last,
  // frame description, valid with start
  input  frame_meta_t meta,
  input  logic        meta_xlate,
  input  logic        meta_lan_b,
  // re-framed beats with the new FCS in place
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  beats
);

  logic        frame_vlan;
  logic        frame_xlate;
  logic        frame_lan_b;
  logic [15:0] frame_seq;
  logic [11:0] frame_lsdu;
  logic [1:0]  index;
  logic [10:0] left;

  logic [63:0] near_data;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_valid;
  logic        held_first;
  logic        held_last;

  logic        produce;
  logic [1:0]  cur_index;
  logic [10:0] cur_left;
  logic        cur_xlate;
  logic [4:0]  cur_left5;
  logic [7:0]  cur_crc_keep;
  logic [63:0] cur_data;
  logic [7:0]  cur_keep;
  logic        cur_first;
  logic        cur_last;
  logic [5:0][7:0] tag;
  logic [5:0][7:0] rct;

  logic        b_valid;
  logic [63:0] b_data;
  logic [7:0]  b_keep;
  logic        b_first;
  logic        b_last;
  logic        b_xlate;
  logic [7:0]  b_crc_keep;
  logic [4:0]  b_left5;

  logic [31:0] crc;
  logic [31:0] crc_seed;
  logic [31:0] crc_step;
  logic [31:0] crc_next;

  logic        c_valid;
  logic [63:0] c_data;
  logic [7:0]  c_keep;
  logic        c_first;
  logic        c_last;
  logic        c_xlate;
  logic [4:0]  c_left5;

  // capture the frame description
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_vlan <= 1'b0;
      frame_xlate <= 1'b0;
      frame_lan_b <= 1'b0;
    end else if (start) begin
      frame_vlan <= meta.vlan;
      frame_xlate <= RING ? meta_xlate : 1'b1;
      frame_lan_b <= meta_lan_b;
    end
  end

  logic start_clk;

  rbx_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    frame_seq <= meta.seq;
    frame_lsdu <= meta.lsdu;
  end

  // count output beats and the bytes left from each
  // The ring side sends beat 0 in the start cycle, so its count begins at beat 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      left <= '0;
    end else if (start) begin
      index <= RING ? 2'd1 : 2'd0;
      left <= RING ? meta.bytes - 11'd8 : meta.bytes;
    end else if (produce) begin
      index <= (index == 2'd3) ? 2'd3 : index + 2'd1;
      left <= left - 11'd8;
    end
  end

  // keep the beat beside the one on the input
  logic take_clk;

  rbx_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    held_data <= in_data;
    held_keep <= in_keep;
    held_first <= in_first;
    held_last <= in_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (take | (held_valid & ~produce)) & ~flush;
    end
  end

  // pick the beat that is sent this cycle
  // Ring: output beat k is built from input beats k-1 and k, so it leaves with input beat k.
  // LAN: output beat k needs input beat k+1, so it leaves when that beat is taken, or at once
  // for the last beat. Either way a pause of the source holds the window as it is.
  always_comb begin
    if (RING) begin
      produce = take;
      cur_index = start ? 2'd0 : index;
      cur_left = start ? 11'h7FF : left;
      cur_xlate = start ? meta_xlate : frame_xlate;
      cur_keep = in_keep;
      cur_first = in_first;
      cur_last = in_last;
      near_data = in_data;
    end else begin
      produce = held_valid & (take | held_last);
      cur_index = index;
      cur_left = left;
      cur_xlate = 1'b1;
      cur_keep = held_keep;
      cur_first = held_first;
      cur_last = held_last;
      near_data = held_data;
    end
  end

  assign cur_left5 = (cur_left > 11'd31) ? 5'd31 : cur_left[4:0];

  // build the inserted fields
  assign tag[0] = ETH_HSR[15:8];
  assign tag[1] = ETH_HSR[7:0];
  assign tag[2] = {netid, frame_lan_b, frame_lsdu[11:8]};
  assign tag[3] = frame_lsdu[7:0];
  assign tag[4] = frame_seq[15:8];
  assign tag[5] = frame_seq[7:0];

  assign rct[0] = frame_seq[15:8];
  assign rct[1] = frame_seq[7:0];
  assign rct[2] = {LAN_ID, frame_lsdu[11:8]};
  assign rct[3] = frame_lsdu[7:0];
  assign rct[4] = PRP_SUFFIX[15:8];
  assign rct[5] = PRP_SUFFIX[7:0];

  // place every byte lane of the output beat
  // Lanes from the last 4 bytes on stay zero here and take the FCS two stages later.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] shifted;
      logic [7:0] value;

      if (RING) begin
        shifted = (lane >= 6) ? near_data[8 * ((lane + 2) % 8) +: 8] : held_data[8 * ((lane + 2) % 8) +: 8];
        if (!cur_xlate || cur_index == 2'd0) begin
          value = near_data[8 * lane +: 8];
        end else if (cur_index == 2'd1) begin
          if (frame_vlan || lane < 4) begin
            value = near_data[8 * lane +: 8];
          end else begin
            value = tag[(lane + 2) % 6];
          end
        end else if (cur_index == 2'd2 && frame_vlan && lane < 6) begin
          value = tag[lane % 6];
        end else if (cur_index == 2'd2 && !frame_vlan && lane < 2) begin
          value = tag[(lane + 4) % 6];
        end else begin
          value = shifted;
        end
      end else begin
        shifted = (lane < 2) ? near_data[8 * (lane + 6) +: 8] : in_data[8 * ((lane + 6) % 8) +: 8];
        if (cur_index == 2'd0 || (cur_index == 2'd1 && (frame_vlan || lane < 4))) begin
          value = near_data[8 * lane +: 8];
        end else begin
          value = shifted;
        end
        for (int field = 0; field < 6; field++) begin
          if (cur_left == 11'(lane + 10 - field)) begin
            value = rct[field];
          end
        end
      end

      if (cur_xlate && cur_left <= 11'(lane + 4)) begin
        value = 8'h00;
      end
      cur_data[8 * lane +: 8] = value;
      cur_crc_keep[lane] = cur_xlate && cur_left > 11'(lane + 4);
    end
  end

  // register the output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= produce & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    b_data <= cur_data;
    b_keep <= cur_keep;
    b_first <= cur_first;
    b_last <= cur_last;
    b_xlate <= cur_xlate;
    b_crc_keep <= cur_crc_keep;
    b_left5 <= cur_left5;
  end

  // run the CRC over the data bytes of each translated beat
  assign crc_seed = b_first ? 32'hFFFFFFFF : crc;

  rbx_crc64 u_crc (
    .crc_in  (crc_seed),
    .data    (b_data),
    .keep    (b_crc_keep),
    .crc_out (crc_step)
  );

  // A beat that holds only FCS bytes leaves the register as it is.
  assign crc_next = (b_crc_keep == 8'h00) ? crc_seed : crc_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 32'hFFFFFFFF;
    end else if (b_valid && b_xlate) begin
      crc <= crc_next;
    end
  end

  // hold the beat while its CRC settles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    c_data <= b_data;
    c_keep <= b_keep;
    c_first <= b_first;
    c_last <= b_last;
    c_xlate <= b_xlate;
    c_left5 <= b_left5;
  end

  // drop the FCS into its lanes
  always_comb begin
    out_data = c_data;
    for (int lane = 0; lane < 8; lane++) begin
      for (int fcs_byte = 0; fcs_byte < 4; fcs_byte++) begin
        if (c_xlate && c_left5 == 5'(lane + 4 - fcs_byte)) begin
          out_data[8 * lane +: 8] = ~crc[8 * fcs_byte +: 8];
        end
      end
    end
  end

  assign out_valid = c_valid;
  assign out_keep = c_keep;
  assign out_first = c_first;
  assign out_last = c_last;

  // count beats inside, for the start rule
  assign beats = RING ? {b_valid & c_valid, b_valid ^ c_valid}
                      : 2'(held_valid) + 2'(b_valid) + 2'(c_valid);

endmodule
