// Receive stream driver, one MAC
`timescale 1ns/1ps

module rbx_tb_source
  import rbx_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic [1:0]  port,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tuser,
  output logic        tvalid,
  input  logic        tready
);

  Stim current;
  int  beat;
  int  beats;
  int  gap;
  bit  hit_by_reset;
  bit  previous_rst_n;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    tvalid = 1'b0;
    current = null;
    beat = 0;
    beats = 0;
    gap = 0;
    hit_by_reset = 0;
    previous_rst_n = 0;
  end

  // pick the next frame: returning ring copies first, then new stimulus
  function automatic Stim next_frame(int p);
    Stim s;
    s = null;
    if (env.loop_q[p].size() != 0 && env.loop_q[p][0].not_before <= env.cyc) begin
      s = env.loop_q[p].pop_front();
    end
    else if (env.stim_q[p].size() != 0 && env.stim_q[p][0].not_before <= env.cyc) begin
      s = env.stim_q[p].pop_front();
    end
    return s;
  endfunction

  always @(posedge clk) begin : drive
    int p;
    bit discarded;
    logic [63:0] data;
    logic [7:0] keep;
    int base;
    p = int'(port);
    if (env != null) begin

      // track closed periods and check the ready rules
      if (checks_on) begin
        env.ready_sample(p, tready === 1'b1);
        if (env.reset_quiet() && tready !== 1'b0) begin
          env.error($sformatf("%s_rx_tready is %b %0d cycles after rst_n fell, before the table clear ended",
                              port_name(p), tready, env.cyc - env.core_reset_cyc));
        end
        if (env.cyc == env.core_release_cyc + 322 && tready !== 1'b1 && !env.mbist_pending) begin
          env.error($sformatf("%s_rx_tready still low 321 cycles after rst_n rose", port_name(p)));
        end
        if (rst_n && env.outputs_known() && $isunknown(tready)) begin
          env.error($sformatf("%s_rx_tready is unknown out of reset", port_name(p)));
        end
      end
      if (current != null && beat > 0 && !rst_n) hit_by_reset = 1;
      if (checks_on && current != null && beat > 0 && tvalid && tready !== 1'b1 && !hit_by_reset && !env.reset_episode()) begin
        env.error($sformatf("%s_rx_tready low inside a frame at beat %0d of %0d", port_name(p), beat, beats));
      end

      // take an accepted beat
      if (current != null && tvalid && tready === 1'b1) begin
        if (beat == 0) env.rx_first_cyc[p] = env.cyc;
        if (beat == 0 && checks_on && env.mbist_pending && env.cyc > env.rx_block_cyc) begin
          env.error($sformatf("%s_rx takes a first beat %0d cycles after the MBIST start", port_name(p),
                              env.cyc - env.rx_block_cyc));
        end
        env.rx_accepted_beats[p]++;
        beat++;
        if (beat == beats) begin
          env.rx_last_cyc[p] = env.cyc;
          discarded = env.ready_low_seen[p] || hit_by_reset;
          env.ready_low_seen[p] = 0;
          env.rx_frame(p, current, discarded);
          gap = current.idle_after;
          current = null;
          hit_by_reset = 0;
        end
      end

      // start the next frame after its idle gap
      if (current == null) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          current = next_frame(p);
          if (current != null && current.data.size() == 0) begin
            env.error($sformatf("%s: empty frame in the bench's stimulus", port_name(p)));
            current = null;
          end
          if (current != null) begin
            beat = 0;
            beats = (current.data.size() + 7) / 8;
            hit_by_reset = 0;
          end
        end
      end

      // drive the beat on show, or idle noise
      if (current != null) begin
        base = beat * 8;
        for (int i = 0; i < 8; i++) begin
          if (base + i < current.data.size()) begin
            data[8*i +: 8] = current.data[base + i];
            keep[i] = 1'b1;
          end
          else begin
            data[8*i +: 8] = 8'(env.rand32());
            keep[i] = 1'b0;
          end
        end
        tdata <= data;
        tkeep <= keep;
        tlast <= (beat == beats - 1);
        tuser <= (beat == beats - 1) ? current.tuser : 1'b0;
        tvalid <= 1'b1;
      end
      else begin
        tdata <= {env.rand32(), env.rand32()};
        tkeep <= 8'(env.rand32());
        tlast <= env.rand32() % 2;
        tuser <= env.rand32() % 2;
        tvalid <= 1'b0;
      end
    end
    previous_rst_n = rst_n;
  end

endmodule
